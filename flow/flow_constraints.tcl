# Flow constraints from the functional SDC

# The layout leaves scan_en free, so that repair also sees the shift paths into the
# scan inputs. The sign-off modes hold it at 0 or 1.
unset_case_analysis [get_ports scan_en]

# The fanout bound gives scan_en its buffer tree and keeps register outputs within
# 24 sinks. The sign-off SDC leaves fanout to the project's own check.
set_max_fanout 24 [current_design]
