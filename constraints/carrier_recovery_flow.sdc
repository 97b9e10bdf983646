source constraints/carrier_recovery_func.sdc

# the flow leaves scan_en free, so that its net is buffered like any other and the shift paths get hold repair;
# sign-off holds it in each mode by case analysis
unset_case_analysis [get_ports scan_en]
