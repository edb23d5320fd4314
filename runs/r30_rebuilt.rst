Run 30: the released revisions rebuilt
======================================

Release 1.5 changes the flow where the derivative needs it: the floorplan script gained the
arrangement of pair columns, the unit queries moved to a file that placement and the floorplan
share, detailed routing became a procedure with a level setting for antenna bridges, the hand-off
may write shift-mode models, and the RTL gained the define ``SFB_BANKS_256``. Each change keeps the
released levels' settings, so their layouts must not move. We built all eight released revisions
from the RTL with the flow of commit ac6f814, whose layout inputs the later commits leave unchanged
(``make handoff``, ``make eco-handoff``, ``make m1-handoff`` and ``make eco-m1-handoff`` at each
level) and compared every hand-off view with run 26's record (``python3 scripts/handoff_table.py
--build build --against runs/r26_release.rst --same ...``)::

   sfb: 14 of 14 views equal the record
   sfb_eco: 14 of 14 views equal the record
   sfb_m1: 14 of 14 views equal the record
   sfb_eco_m1: 14 of 14 views equal the record
   sfb_t8: 14 of 14 views equal the record
   sfb_t8_eco: 14 of 14 views equal the record
   sfb_135: 14 of 14 views equal the record
   sfb_135_eco: 14 of 14 views equal the record
   HANDOFF TABLE PASS: 0 faults

All 112 views, the GDS and the netlist of each revision among them, equal release 1.4's byte for
byte. Before that, the synthesized netlists of ``sfb``, ``sfb_t8`` and ``sfb_135`` with the new
RTL equalled those of release 1.4's RTL, and the floorplans of ``sfb`` and ``sfb_t8`` equalled those
of the flow before the pair columns.

Not checked here
----------------

This is not a release run: the builds shared one build folder with the derivative's and were made
in steps, and the sign-off command did not judge the released revisions again.
