=======================
Integration notes
=======================

The upmixer sits between the frame-store DMA (on ``fs_in`` and ``fs_out``), the
audio scheduler (on ``job_cmd`` and ``job_done``) and the station reference (on
``ref_tick``). This note says what each partner must do. The interface
specification gives the messages and registers.

Job contract
============

For every pair and hop the scheduler sends one command on ``job_cmd``, then
the DMA sends the pair's job message on ``fs_in``. The message carries the
frame, the context words and the tail that the block returned for the pair's
previous hop (zeros for a pair's first hop). The block returns the result
message on ``fs_out`` and then reports the job on ``job_done``.

* The scheduler commands a pair's next hop only after the previous hop's
  report. A command for a pair that is still outstanding is accepted and
  flagged with status bit 1 in the one report that follows.
* The DMA stores the context words and tail of a result only after the job's
  report has been accepted with status 0. Until then it keeps the pair's
  previous context, so that a job run again after a reset or a failed hop
  starts from the same state as the first time.
* A report with status bit 0 marks a job whose message was cut short or too
  long. Its result is complete on the link but its contents are not valid, and
  the DMA must drop them.
* Reports may wait under back-pressure. The block keeps two and then holds the
  last beat of the next result.

Configuration
=============

Configuration messages travel on ``fs_in`` between job messages and take
effect for every job whose message follows them. The window memory has no
reset value and must be written after power-up. A reset sets the other
registers to their reset values, so the host writes the steering curves, seeds
and shifts again after any reset.

Reset recovery
==============

A reset of the block cancels every commanded job, every open message and every
report not yet taken. After ``rst_n`` rises:

* the DMA drops any ``fs_in`` message it had started and any ``fs_out``
  message it had partly received, and starts again at a message boundary;
* the scheduler commands again every job that had no report, and the DMA sends
  those jobs with the context that it kept (see Job contract);
* the host writes the configuration registers again.

The block enters reset 4 cycles after ``rst_n`` falls, so a beat or a report
that moves in those cycles is also lost. The minimum low time of ``rst_n`` is 8
cycles of ``clk``.

Station reference
=================

``ref_tick`` is a level that is high for at least 37 ns once a hop, from the
27 MHz domain. The block synchronizes it with two flops and counts its rising
edges. No other signal crosses between the two clocks.

Test
====

``scan_en`` selects shift for the 16 chains between ``scan_in`` and
``scan_out``. It must be low in functional operation. The clock gates open
while ``scan_en`` is high.
