# level: lazulite_tte
# mode: func
# expect: sources another file
/^current_design /a source /opt/signoff/sdc.tcl
