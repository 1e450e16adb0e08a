Area recovery trials
====================

Each idea for release 1.4 was first judged at synthesis and floorplan, where
the utilization is measured and a run takes two minutes, then the ones that
reached the target were taken through placement, the clock tree stage and,
for the chosen one, routing and the ECO. All trials synthesize the RTL of
commit 5bbf16e (release 1.3's function) except where the codec gates are
removed, in the stage scripts of that commit with the clock-gate test enable
joined to ``scan_en``, four or six threads each, in build folders of their
own. The synthesis estimate is the tool's own figure for the clock with wires,
tree and port buffers, before any repair.

=====  =====================================  ===========  ========  ===========
trial  synthesis settings and RTL             utilization  gates     estimate
=====  =====================================  ===========  ========  ===========
base   release 1.3's                          61.44%       13        met, 10 ps
cg     clock gating, groups of 4 or more      57.37%       2,872     met, 10 ps
v1     gating, 2 to 256 bits a gate           56.08%       666       missed 319
v3     v1, registers free to merge            55.82%       680       missed 278
v4     v1, high effort                        55.91%       666       missed 276
v5     v1, goal area                          56.09%       666       missed 300
v6     v1, polarity not kept                  56.08%       666       missed 319
v8     v1, smallest sizes allowed             54.28%       680       missed 174
v7     v4, smallest sizes allowed             54.18%       680       missed 121
A      v7, codec gates removed                54.05%       679       missed 135
B      v7, 2 to 32 bits a gate                54.16%       951       missed 45
C      B, codec gates removed                 54.12%       951       missed 38
I      B with the removed registers           53.63%       939       missed 56
NR     C with the removed registers           53.75%       939       missed 31
RW     NR, codecs run on the old gate enable  55.65%       474       missed 31
P      RW without its reset term, no gates    53.68%       946       missed 35
       behind the line sets' gates
=====  =====================================  ===========  ========  ===========

Gating alone removes the hold multiplexers (2,371.9 to 226.9 um2 in v7) and
three quarters of the Q inverters (765.8 to 183.2 um2 in v7), but the gates themselves cost 757 um2 when
they are as many as in cg. Letting one gate drive up to 256 bits cuts them to
666 (175 um2). High effort and merging registers freely gain little, and the
goal area and the flops' polarity nothing. The kit's smallest sizes take a
fifth off the remaining logic (v4 to v7: 742 um2). No setting reaches 54%
alone, so the plan adds the registers that repeat state (specification, Area
budget).

Clock trees
-----------

=====  =========================  =========================  ==========  ==============
trial  clk_isp registers (ps)     clk_mem registers (ps)     setup (ps)  hold buffers
=====  =========================  =========================  ==========  ==============
v1     348.7 to 375.5             365.6 to 387.6             -36.4       13,180, 6.86%
v7     377.3 to 405.2             393.3 to 416.1             -52.7       14,066, 7.63%
A      316.7 to 353.3             321.3 to 338.8             +11.1       13,245, 7.28%
B      348.1 to 378.5             371.6 to 393.9             -38.8       13,587, 7.28%
C      299.0 to 329.0             314.0 to 335.3             -0.6        12,762, 6.86%
C'     329.1 to 358.9             348.3 to 368.1             n/a         13,007, 7.09%
NR     325.1 to 355.6             339.8 to 370.5             n/a         13,370, 7.20%
I      348.8 to 376.4             362.6 to 382.6             +11.8       13,131, 7.11%
P      301.0 to 329.8             299.9 to 322.8             +23.6       12,076, 6.52%
=====  =========================  =========================  ==========  ==============

The figures are the clock tree stage's own, at the slow corner with estimated
wires, against the 350 ps limit. C' is C placed again after the scan stitch
change, which moved its trees by 30 ps, so one placement says little: the
cause had to be found in the tree. With the codec gates kept, the codec
registers sit behind two gates, and every tree passes the limit by 25 to 55
ps. Removing them (A) brings the registers below one gate, but gates of up to
256 bits still need a tree behind them, and clk_isp reaches 353.3 ps. Gates of
up to 32 bits (C) drive their flops directly: 329.0 and 335.3 ps, near
release 1.3's 325.0 and 328.2 ps.

Routing of C
------------

C was routed and taken through the ECO stage. The first global route
overflowed 1,842 tracks on 1,086 edges, against 11,142 on 5,705 in release
1.3, and detailed routing ended with no DRC fault. After the ECO, clk_isp
setup was +23.8 ps and clk_mem +11.2 ps at the slow corner, hold +9.5 ps at
the fast corner. The stages then still reported -78.3 ps on the path from
``scan_en`` to a gate's test enable, timed to clk_isp at the gate's early
clock pin::

  clockgate$_949/SE (ICGx8DC_ASAP7_75t_R)  822.62  900.90  -78.28 (VIOLATED)

scan_en changes only between shift and capture, on the 5 ns scan clock, and
sign-off holds it constant in both modes, so the stages now leave that path
out of repair (commit a8b68da). The timing repair upsized some gates up to
ICGx8DC, which counts in the final utilization only.

Two further faults came out of the trials. A placement of A put a
synchronizer's first stage into a chain with no other flop of its clock, and
the scan stitch stopped; it now moves such a flop into the nearest chain that
has one. The unit testbenches of the line store and the configuration did not
build on the folded RTL (CI of commit 6441240), and commit 5bbf16e mends them.

Codecs and line sets
--------------------

The removed registers (NR, 53.75%) kept the bench's figures with the codec
gates in place (I), but with the codec gates gone the codecs ran while idle,
and the passthrough run failed: the single spilled line's first beat came at
894 cycles, not 904, and its last at 1,997. Making every codec register wait
for the old gate's enable (RW) restored the behaviour, but synthesis then
refused the gates of 10,752 codec bits (SEQ note: late or untimed enable),
55.65%. The enable's reset term was the cause: without it, and with each
reset branch kept outside the enable (P), synthesis gated them again.

Trial I, with the codec gates kept, had clk_isp registers up to 376.4 ps. The
tree stage's note showed clk_isp reaching a gate 276.2 ps before its last
register, against 202.0 ps in release 1.3: the line sets' branches, which
leave the tree at the macros' clock pins, had grown by the gates that
synthesis put behind the set gates. With none there (P), that span fell to
192.3 ps and the registers to 329.8 ps. P keeps every figure of the bench
(passthrough 3, single spilled line 904 and 1,998, largest 1,218 and 2,324,
every line rate 1,024.0, escape 38 words), the unit testbenches, the eight
proofs and the four-state check (11 of 11), and is release 1.4's design.
