.. ===========================================================================
.. signoff_full1.rst : first whole sign-off run
.. ===========================================================================

====================================
Run record: first whole sign-off run
====================================

1 Run
=====

``signoff run signoff/aberration_corrector.toml`` ran on the routed database
of run route_final_base (commit be251ab, before the ECO stage), in both modes
and at the slow, typical and fast corners. The results by check are given in
the following table.

============= ======== =================================================================
Check         Result   Figure or cause
============= ======== =================================================================
lock, design  pass
size          pass
bench         pass     12 runs on the RTL
coverage      pass
placement     pass
grid          pass
antenna       pass
routing       pass     no marker from the router's checker, no open, no short
lvs           pass     11 of 11 items; SRAMs compared as the kit's black boxes
macros        pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
slack         fail     setup -0.039 ns at slow (1 endpoint, lane 2 MAC product);
                       hold -0.283 ns at fast (146 endpoints, scan inputs SCD)
electrical    fail     113 slew, 69 capacitance and 1 fanout pins over at slow
                       (bank write data nets, up to 486 fF against 300 fF)
clocks        fail     one register clock pin at 490 ps slew at typical (limit 150)
parasitics    fail     1,170 scan-enable nets read as unannotated
rtl,          error    yosys rejects the final netlist: a cell and a wire are both
structure,             named ``scan_enable_0_0``
equiv,
crossings,
power, ir,
gatesim
============= ======== =================================================================

2 Diagnosis
===========

The scan stitch script named each enable buffer like the net that it drives.
OpenROAD accepts that, but the Verilog reader of the netlist checks does not,
and the same clash left the enable nets without parasitics. The stitch script
now names the buffers apart, and the ECO stage renames such cells on the
routed database so that the routed design need not be rebuilt.

The hold misses are scan shift paths whose hold repair was left to the ECO
stage, because hold repair after global routing took about 15 s an endpoint.
The slew and capacitance misses are the long write-data nets from the input
stage to the banks, which the flow's repair after routing did not reach.

3 Not checked here
==================

DRC was still running when this record was written. The netlist checks,
gate-level simulation on the final netlist, power and IR drop did not run
because of the name clash.
