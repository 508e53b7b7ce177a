Model check of the builder protocol and the vote pipeline
=========================================================

Both models were checked with rumur 2025.02.02 (Debian package), the generated C
compiled with ``cc -O2 -mcx16 ... -lpthread`` and run with two threads. The command was::

    make -C formal BUILD=build/builder/formal-final

which is the body of ``make model``. The whole target took 4 min 44 s of wall time.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Time (s)
     - Trace
   * - ``builder_protocol`` design
     - no error
     - no error, liveness proved
     - 1,340,116
     - 59
     -
   * - ``builder_protocol`` variant 1, no time-out
     - liveness fails
     - ``liveness property "events keep closing" violated``
     - 1,312,220
     - 61
     - 27 rules
   * - ``builder_protocol`` variant 2, newer frame taken
     - data fails
     - ``Assertion failed: ... frame taken into another event``
     - 587
     - 0
     - 7 rules
   * - ``builder_protocol`` variant 3, unsigned compare
     - order fails
     - ``Assertion failed: ... events out of order or repeated``
     - 8,878
     - 0
     - 8 rules
   * - ``builder_protocol`` variant 4, no adoption
     - ownership fails
     - ``invariant "frames in flight stay within half the modulus of the builder"
       failed``
     - 1,018
     - 0
     - 6 rules
   * - ``vote_pipeline`` design
     - no error
     - no error, liveness proved
     - 731,454
     - 106
     -
   * - ``vote_pipeline`` variant 1, ``vote_done`` ignores the loop
     - O3 check fails
     - ``invariant "no vote in flight once the scan owns the banks" failed``
     - 2,373
     - 0
     - 4 cycles
   * - ``vote_pipeline`` variant 2, no compare with the previous write
     - data fails
     - ``Assertion failed: ... scan count differs from the votes of the event``
     - 670,142
     - 12
     - 13 cycles
   * - ``vote_pipeline`` variant 3, skid buffer of one
     - overflow
     - ``Assertion failed: ... skid buffer overflow``
     - 75
     - 0
     - 4 cycles

A state is 88 bits in the builder model and 151 bits in the vote model. Traces of the
failing variants can differ between runs because the search runs on two threads.

The first full run of the builder model took more than 30 minutes and was stopped at
130 million states. Event numbers were held as absolute values, every link carried its
own history and the trigger number spread every state over 16 copies. Storing the
numbers relative to the next trigger, dropping the state that the checks could derive
(resync flag, last event out) and making the links a scalarset brought it to 2.1 million
states in 109 s.

That run then failed its liveness property. A silent board kept its link aligned while
the other two links lost their frames, the trigger reached its lead of three events over
the builder, and no frame was left to start the time-out. The cause was the bounded
trigger of the model, because the real boards go on sending and their next frames are
newer and start the time-out. The trigger now carries the builder's number along while
nothing is in flight and no event is open, which the specification section on model
checking states, and the design passes with 1.34 million states.

The vote model passed on its first complete run. Its variant 2 trace votes twice for
address 0 of bank 1, three cycles apart. The second read is latched on the edge that
writes the first count, so without the compare against the write of the previous cycle
the second vote reads the old count and one vote is lost.

The script ``formal/run_model.sh`` was seen to fail on bad input: the variant 2 of the
builder run as if it had to pass (``builder_protocol_v2: FAIL (expected no error ...)``),
the variant 3 of the vote model with the text of another property
(``vote_pipeline_v3: FAIL (expected an error with "scan count differs" ...)``) and the
vote design under a 5 s limit (``vote_pipeline_v0: FAIL (time limit of 5 s)``), each with
exit status 1.
