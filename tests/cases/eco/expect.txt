# name|test|text that the failing test prints
c_low_full|bridge|after a clear at 0x0000_FFFF and one frame end
c_count_meets_clear|bridge|after a clear and one frame end
c_old_id|bench|ID is 0x46450101
