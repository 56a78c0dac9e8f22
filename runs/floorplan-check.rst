=====================================
Floorplan and scan check on bad input
=====================================

``flow/check_floorplan.py`` passed all 174 of its items on the main run's
placed layout::

    check_floorplan: 174 passed, 0 failed
    PASS utilization 49.0%: 13815 um2 of scan netlist cells over 28210 um2 of core outside the macros (48% to 50%)
    PASS SLVT 5933 of 96454 cells, 6.2% (at most 28%)
    PASS chains balanced, 956 to 957 flops

To see it fail, a copy of that DEF was edited three ways: ``u_fft.u_ws2``
turned to FS (MX), ``job_cmd_valid`` moved off the west edge to
(225.0, 80.0) um, and the scan input of one flop of chain 0 taken off its
net. The check then failed, and exited 1::

    check_floorplan: 169 passed, 5 failed
    FAIL u_fft.u_ws2.u_macro stands FS (R0 or MY)
    FAIL 352 pins on their edges, but 1 are not, such as job_cmd_valid on the inside edge
    FAIL chain 0: 122 flops from scan_in[0] to net _000001_ with 0 scan inputs
    FAIL chains balanced, 122 to 957 flops
    FAIL 14464 of 15298 scan flops on a chain

The edits were made by hand on a scratch copy and are not kept as a test.
Utilization, keep-outs, the macro count and overlaps, and the routing layers
were not given a bad input. The chain trace follows buffers and inverters
from each ``scan_in`` pin; it shows that every chain is connected, not that
it shifts, which the shift simulation of ``make scan-check`` shows.
