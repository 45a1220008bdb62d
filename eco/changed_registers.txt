# Registers whose next state the ECO releases change. Release 1.2.1 turns
# "detect = power > threshold" in rtl/peak_search.sv into ">=", and release
# 1.2.2 detects only a non-zero power as well. Both change detect alone, and
# these nine registers load it. Names are the netlists' instance names up to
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
