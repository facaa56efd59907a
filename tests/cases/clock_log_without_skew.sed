# clocks_func.log of a clock check that lost its skew line at SS
/skew outside the schedule SS/d
