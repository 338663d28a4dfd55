# Corners of the kit's standard-cell Liberty, revision 0.1.4: run-time copies
# without the withdrawn cells, written by make kit
# (scripts/apply_cell_list.py --liberty). The SRAMs keep the kit's views.

[[corner]]
name = "slow_1p08V_125C"
lib  = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
