# laypnr's tree builder spends skew on setup unless -max_skew bounds it
lappend ::cts_options -max_skew $::env(CTS_MAX_SKEW)
