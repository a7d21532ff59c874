# Flow constraints from the functional SDC

# The layout leaves scan_en free, so that repair also sees the shift paths into the
# scan inputs. The sign-off modes hold it at 0 or 1.
unset_case_analysis [get_ports scan_en]
