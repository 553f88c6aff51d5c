# name|test|text that the failing test prints
c_low_full|bridge|after a clear at 0x0000_FFFF and one frame end
c_count_meets_clear|bridge|after a clear and one frame end
c_clear_and_count|bridge|after a frame end in the clear cycle
c_old_id|bench|ID is 0x46450101
w_clock_segment_moved|wiring|FAIL  clock nets:
w_signal_net_rerouted|wiring|wired as in release 1.0: _000001_
