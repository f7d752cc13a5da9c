# vue_hub, layout: the functional clock with scan_en free

source constraints/vue_hub.func.sdc

# Layout times scan_en as an input at the functional period, so that the
# shift paths behind the clock gates also get hold repair. Sign-off holds it
# at 0 in func and frees it in shift.
unset_case_analysis [get_ports scan_en]
