# Boomslang-ME top level, layout

# Functional constraints
source constraints/boomslang_func.sdc

# Scan shift at the functional clock
# The layout frees scan_en, so that the chains are timed and get their hold
# repair, and so does scan_en's own tree. scan_en changes between patterns with
# the clocks at the shift rate, and the shift constraints time its setup and
# hold at that clock, so here only its hold is timed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
