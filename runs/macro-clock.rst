===============================
Macro clock ahead of the banks
===============================

The macros need 50 ps of hold at every corner, and the plan clocks them at
least 45 ps ahead of the registers that drive them at the fast corner. The
tree builder, left to itself, balanced the 22 macro clock pins with the
registers (run r1b, fast corner, placed wires)::

    u_fft.u_ss0.u_macro/wclk                          (clk ^) r 169.42:192.15
    u_jobctl.u_tick_sync.first_stage$_SDFF_PP1_/CLK   (clk ^) r 167.48:191.18

A first fix moved each macro clock pin three buffers up its own branch of the
register tree. The upper buffers were small and far from the macros, whose
clock pins load 25 fF each, so the macros arrived at 481 ps and setup fell to
-157 ps. That was taken back.

``flow/cts.tcl`` now takes the macro clock pins off the clock net, builds the
register tree, and then gives the macros a tree of their own from a BUFx12
beside the clock pin. On the main run's clock-tree database (``6_cts``,
placed wires, read again at the commit that added this line) the same two
pins read::

    u_fft.u_ss0.u_macro/wclk                     (clk ^) r 109.34:124.33   fast
                                                 (clk ^) r 184.61:211.17   slow
    u_jobctl.u_tick_sync.first_stage$_DFF_P_/CLK (clk ^) r 160.65:183.54   fast
                                                 (clk ^) r 268.11:307.66   slow

==========================  ===================  ======================
Corner                      Macros ahead by      Plan
==========================  ===================  ======================
fast                        55.3 ps              at least 45 ps
slow                        90.0 ps              about 80 ps
==========================  ===================  ======================

The offsets compare the midpoints of the early and late arrivals. The
synchronizer's register lost its synchronous set between run r1b and the
main run, so its name changed.

In the main run's clock-tree stage log the register tree has 731 buffers
for 15,298 registers, with a latency of 275.8 to 291.7 ps at the slow corner
on placed wires, and the macro tree 26 buffers for 22 pins, with 163.6 to
172.8 ps. The offset was read at one register and four macros on
placed wires; it was not measured on every bank's own launch registers or
after extraction, and sign-off's hold slack at the fast corner is the check
that counts.
