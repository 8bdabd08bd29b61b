# Boomslang-ME top level, layout of the 1.25 GHz grade

# Functional constraints
source constraints/boomslang_1250mhz_func.sdc

# Scan shift at the functional clock
# The layout frees scan_en, so that the chains are timed and get their hold
# repair. scan_en itself only changes while the clocks run at the shift rate,
# where the shift constraints time its setup, so here only its hold is timed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
