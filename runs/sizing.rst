=====================================
Butterfly lanes: one against two
=====================================

``make sizing`` synthesizes the RTL with the top's ``LANES`` parameter at 1 and
at 2, with the same script, constraints and libraries as the main flow, and
counts the cells of each netlist with ``flow/count_cells.py``. Logic cells
leave out buffers and tie cells.

======  ============  ============  ===========  ============================
LANES   Cells         Logic cells   Registers    Area with macros (um2)
======  ============  ============  ===========  ============================
1       81,681        81,363        14,418       18,120.5
2       91,244        90,961        15,298       19,372.7
======  ============  ============  ===========  ============================

The second lane costs about 9,600 logic cells and 880 registers, 1,252 um2 of
the 12,561 um2 of standard cells. The macros (6,812 um2) are the same in both.

Both counts are about twice the plan's 47,000 cells for revision A. The
floorplan script sized the core from the measured area, so the outline came
to 221 x 158 um instead of the plan's 163 x 117 um, and it was frozen there
for revision B. Of
the 15,298 registers, the output FIFO and skid buffers of the link take 2,364
and the statistics unit 3,522, so the register count alone explains much of
the growth.

Synthesis estimated both netlists to miss the clock by about 110 ps (105 ps
at two lanes), on the same path, from the output link's slot select
(``u_link_out.slot_read``) to ``fs_out_data[32]``. Its notes are in Tools of
the flow, section Log excerpts.

The layout meets that path (see the placement record), so the estimate did
not decide the lane count. Throughput did. The testbench's workload run gives
5,295 cycles per pair-hop with two lanes against the specification's
workload goal of 5,500, which is set for two lanes. For one lane only the
schedule model's count exists, 9,805 cycles (``python3 model/schedule.py``),
inside the 10,500 that the requirements allow a one-lane design but above
5,500. No one-lane RTL was simulated. Two lanes were kept for the workload
goal and the margin, at the cost of the 9,563 cells above (specification,
section Size).
