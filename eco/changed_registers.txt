# Registers whose next state release 1.2.1 changes. The patch to
# rtl/peak_search.sv turns "detect = power > threshold" into ">=", and these
# nine registers load detect. Names are the netlists' instance names up to
# the first '$', and '*' matches any run of characters.
u_pipe0.u_peak_search.g_window[0].window_detect
u_pipe0.u_peak_search.g_window[1].window_detect
u_pipe0.u_peak_search.g_window[2].window_detect
u_pipe0.u_peak_search.g_window[3].window_detect
u_pipe0.u_peak_search.g_window[4].window_detect
u_pipe0.u_peak_search.g_window[5].window_detect
u_pipe0.u_peak_search.g_window[6].window_detect
u_pipe0.u_peak_search.g_window[7].window_detect
u_pipe0.u_peak_search.win_detect
