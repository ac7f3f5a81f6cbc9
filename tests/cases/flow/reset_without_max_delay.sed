# level: lazulite_tte
# expect: asynchronous input rst_core_n has no set_max_delay path
/^set_max_delay .*rst_core_n/d
