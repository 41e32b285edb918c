=======================================
R1: release 1.0 rebuilt from its commit
=======================================

R1 checked that the released design rebuilds from its own checkout. A clean
clone of the release commit bb855c8 (tagged ``v1.0`` in the clone's
source checkout only; the tag is not in the landed repository), placed beside the checkout, ran
``make signoff handoff`` at 8 threads in an empty build folder. The ECO
stage printed B10's figures::

   srch eco before: slow setup 0.522 ns, hold 0.221 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: fast setup 3.074 ns, hold 0.030 ns, 0 slew, 0 capacitance, 0 fanout

and sign-off passed with every figure equal to B10's recorded ones::

   PASS  lvs          14 of 14 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1017 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.52101 hold_slack_ns=0.031059 timed_endpoints=37893 exceptions=23 excepted_endpoints=5567 ...
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL srch_sky130 (not signed off): 11 passed; not applicable: frozen; not run: placement, ...

Every own check passed, each case failed as it must, and the hand-off
views were written. The DEF written from R1's final database equals B10's
byte for byte. Of the hand-off views, the abstract, the netlist, both
SDC files and all six Liberty models equal B10's byte for byte. The three
SPEF files differ only in their ``*DATE`` line, and the GDS only in the
time stamp of its header.

The flow took 47 minutes to the ECO database, sign-off of both levels 20,
and the own checks and the hand-off views 18, in all about 85 minutes.
