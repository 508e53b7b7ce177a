Counter bank at fast pulse spacing
==================================

Review row C4 found that a stream of K27.7 characters gives a length error every 3.1
``clk_core`` cycles and that discards of waiting short frames come 4 cycles apart, while
the counter bank was planned for pulses at least 20 cycles apart. The specification
(section "Statistics counters") answers with pending counts of 5 bits, which keep every
pulse of a counter that has at most 31 pulses in any 72 cycles. Until now
``counter_bank_tb`` spaced the pulses of a counter 20 cycles or more, so the committed
bench never filled a pending count beyond four.

Test
----

The 20-cycle phase is unchanged and runs first. Three phases follow it. Each counter in
turn is pulsed every 3 cycles for three rounds while the others are quiet. Then all 72
counters are pulsed together every 3 cycles, every 3.125 cycles (a K27.7 stream at
240 Mb/s against the 75 MHz core) or every 4 cycles, each from its own start. Last, all
counters run in bursts at the limit of 31 pulses in any 72 cycles, with start points drawn
anew four times a round so that the bursts fall anywhere against the visits, and one
round in four has a core reset in mid-burst. Random and back-to-back reads run throughout
and are checked against the reference counts within the pulses of the last 100 cycles.
After each step the bench waits 100 quiet cycles and reads all 128 words, each of which
must equal its reference count exactly. The bench stops if it would give a counter more
than 31 pulses in 72 cycles, and it fails unless some counter reached exactly 31.

``make -f sim/units.mk BUILD=build counter_bank_tb`` on the RTL of commit f5ab74c passed,
and so did seeds 2 to 6 of the same binary. The build and run took 22 s on two cores.

.. code-block:: text

   spacing of 20 cycles: 0 errors, 72886 cycles
   one counter every 3 cycles: 0 errors, 105153 cycles
   all counters every 3 to 4 cycles: 0 errors, 131017 cycles
   bursts of 31 pulses in 72 cycles: 0 errors, 157186 cycles
   fast pulses: 532850 paced at 3 to 4 cycles, 690341 in bursts, at most 31 of one counter in 72 cycles
   PASS counter_bank_tb: 157186 cycles

Planted faults
--------------

Three copies of ``counter_bank`` with a fault each were run with the bench of commit
f5ab74c and with the new one. None of them was committed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench of f5ab74c
     - New bench
   * - pending counts of 3 bits
     - passes
     - fails, 7,118, 14,208 and 14,028 errors in the three fast phases
   * - pending counts of 4 bits
     - passes
     - fails, 7,080, 14,206 and 13,964 errors in the three fast phases
   * - pending count saturating at 30
     - passes
     - fails, 9,323 errors in the burst phase alone

With 3 bits the first readout after counter 0 had been pulsed every 3 cycles gave
``counter 0 read in cycle 73200 is 27, expected 71 to 71``. The count saturating at 30
passed the 3-cycle and K27.7 spacings, which give at most 24 pulses in 72 cycles, and
failed in the burst phase, starting with ``counter 54 read in cycle 131166 is 7269,
expected 7270 to 7301``. In every case the 20-cycle phase had 0 errors.

The bench was run under Verilator only, as ``sim/units.mk`` builds it. Its pulses are
drawn at the rates of the specification and are not taken from the receivers.
