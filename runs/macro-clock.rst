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
beside the clock pin. The same two pins then read::

    u_fft.u_ss0.u_macro/wclk                          (clk ^) r 106.09:121.25   fast
                                                      (clk ^) r 177.17:203.61   slow
    u_jobctl.u_tick_sync.first_stage$_SDFF_PP1_/CLK   (clk ^) r 162.15:185.75   fast
                                                      (clk ^) r 273.61:315.49   slow

==========================  ===================  ======================
Corner                      Macros ahead by      Plan
==========================  ===================  ======================
fast                        about 56 ps          at least 45 ps
slow                        about 100 ps         about 80 ps
==========================  ===================  ======================

The register tree has 734 buffers and 8.7 ps of skew, the macro tree 26
buffers for 22 pins. The offset was read at one register and four macros on
placed wires; it was not measured on every bank's own launch registers or
after extraction, and sign-off's hold slack at the fast corner is the check
that counts.
