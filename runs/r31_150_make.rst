Run 31: the derivative's make target from a clean clone
=======================================================

Runs 28 and 29 judged ``sfb_150`` and ``sfb_150_eco`` with the sign-off command called on its own,
because ``make DESIGN=sfb_150 signoff-base`` had stopped at the clock gate check before that check
knew the derivative's banks. Once it did, we cloned commit 67387fd into a new folder with an empty
build folder and an empty ``HOME`` and ran the level's whole make target::

   make DESIGN=sfb_150 signoff-level

It built both revisions from the RTL, ran every project check of the target (the floorplan and
scan check placed and routed, 211 of 211 each, the clock check, 61 of 61, scan shift through all
eight chains, the four-state checks, the clock gate check, the level check, the ECO checks, the
hand-off views with their checks and shift models, and each check's failing case), and then the
sign-off command on each revision without ``--record``, so that the record check held each run
to runs 28 and 29::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_150_eco: 31 passed; not applicable: rebuilt, levels, faults

The whole target took 91 minutes. The clone's final DEF and GDS of ``sfb_150`` (``b73d7ad9...``,
``d07b6738...``) and the GDS of ``sfb_150_eco`` (``7bbc7558...``) are byte for byte those that runs
28 and 29 judged, so the layouts rebuild from the committed files alone. DRC ran the kit's extra
rules on both revisions.

Not checked here
----------------

This is not the release run: it covers the derivative's two revisions, not all ten, and runs
without ``--release``.
