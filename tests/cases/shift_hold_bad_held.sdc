# scan_en is held high by case analysis, as a shift mode would hold it.
set_case_analysis 1 [get_ports scan_en]
