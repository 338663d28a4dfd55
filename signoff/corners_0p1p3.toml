# Corners of the flow platform's standard-cell Liberty, revision 0.1.3: the
# run-time copies without the withdrawn cells that make kit writes beside
# the flow's 0.1.4 copies (scripts/apply_cell_list.py). The SRAMs keep the
# kit's views.

[[corner]]
name = "slow_1p08V_125C"
lib  = "build/kit_0p1p3/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/kit_0p1p3/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/kit_0p1p3/sg13g2_stdcell_fast_1p32V_m40C.lib"
