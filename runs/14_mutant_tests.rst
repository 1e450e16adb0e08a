Tests for the mutant survivors of release 1.2
=============================================

Run 13 left five mutants alive with the bars met. Four get new steps in the
bench, which runs only at the ports so that it also serves the netlists:

====== ================================================ ==========================================
mutant change                                           new step
====== ================================================ ==========================================
1      one address bit of a waiting egress set read     run passthrough: egress stalls of 1 to 9
       follows the fetch word                           cycles inside pass-through lines at full
                                                        ingress rate, so reads wait behind
                                                        ingress writes to the same macro
3      context 1 of decoder 3 keeps two word slots      run passthrough: a single line of 39-word
                                                        segments timed exactly (1,218 and 2,324
                                                        cycles), whose last beat comes from that
                                                        context
92     slot 8 of set 2 always counts as drained         run config: the last read burst of a
                                                        backlog's last line (nine segments) is
                                                        held back, in three set positions
105    in set 2, a next line's slot 9 counts as         run config: egress stops inside segment
       written while it is still free                   9 of a line whose set a ten-segment
                                                        next line has claimed
====== ================================================ ==========================================

While the refill of the last line is held, REFILLED must leave that line out
and a COMMIT must be refused. Against the sign-off draw of run 13, built with
every mutant selectable, each of the four fails its run: mutant 1 with wrong
beat data at egress, 3 with the last beat at 2,328 cycles against 2,324, 92
and 105 with REFILLED one line high. Without a mutant all twelve runs pass.
From an idle block the two kept lines take sets 0 and 1, so the spill set is
set 2 and a refill never lands there. One-beat lines sent back to back take
the sets in turn, so the config steps start two of them ahead of the backlog
to move the spill set. The held line then lands in each of the three sets
across the steps (seen in a build that printed the sets). Whether the
ten-segment line claims a set or gets a free one is decided within a few
cycles of egress leaving the line before it, so that step depends on the
sequencer's timing, and would fail loudly rather than pass if it moved.

Mutant 94 (the hold-slot register of decoder 0 loading every cycle) gets no
test. As recorded for run 09, the parked pixel always starts its word and
every word holds at least four pixels, so later pixels load the right slot
before the word is written, and no output can change.

The specification's claim that one cycle anywhere in the decoders' word slots
moves the single-line figures was wrong, since the first timed line is
decode-bound only in its escape segments. The second timed line now carries
that claim.

Model cases
-----------

``tb/run_bench.sh --scenarios`` builds the bench with a probe bound into the
line sequencer and counts the cycles in which each model case M13 to M19 is
met in its listed run. At commit c7f4b9b, M13 to M18 are reached (4, 27,
30,070, 3, 3 and 18,440 cycles), and M19 is not, so the command fails on it
and M19 stays open.

Run 14
------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` was started with an empty
HOME from a clean clone of commit c7f4b9b. The RTL and layout scripts are
those of release 1.2, and the bench's twelve runs took 27.9 s together.
Sign-off ended SIGNOFF PASS with 28 groups passed (``signoff_14_excerpt.txt``),
and the project's own checks passed: floorplan, scan shift through 82 chains,
the four-state run (11 of 11) and the clock report. The flow rebuilt the same
layout as run 13, and every layout figure repeats it (setup +40.1 ps, hold
+9.7 ps, 111.37 mW, skew 47.4 and 33.3 ps, 61.44% at the floorplan). The
mutant groups judged the new bench on the same draw as run 13:

=============================== ============== ==============
figure                          run 13         run 14
=============================== ============== ==============
mutants caught, all modules     28 of 30       30 of 30
mutants caught, control logic   17 of 20       19 of 20
survivors                       1, 3, 92, 94,  94
                                105
bench runs, together            23 s           27.9 s
single line of largest segments not timed      1,218 and 2,324 cycles
=============================== ============== ==============

Survivor 94 is the hold-slot register described above. From the mutant
logs: mutant 1 failed on beat 350 of line 40 (data at egress), mutant 3 on
the last beat at 2,328 cycles, and mutants 92 and 105 on REFILLED one line
high while the refill was held.
