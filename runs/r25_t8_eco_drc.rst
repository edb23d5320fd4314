Run 25: the kit's extra DRC rules on the derivative's ECO revision
==================================================================

Release 1.2 judged ``sfb_t8_eco``'s DRC with the kit's main rules alone: its whole run (run 14)
left DRC out, and the release runs (15 and 21) leave out the extra rules at this size. The extra
rules had passed on ``sfb_t8`` (run 13), whose cells the ECO revision keeps but for the 33 moved
port buffers and their routes. We built ``sfb_t8`` and ``sfb_t8_eco`` again (``make
DESIGN=sfb_t8 eco``) into an ECO GDS that is byte for byte that of run 21 (SHA-256
``241c8b4019fb1c93...``), and ran DRC alone on it with its own output folder::

   signoff run signoff/sfb_t8_eco.toml --only drc --out build/signoff-sfb_t8_eco-drc
   PASS  drc          3 of 3 items passed, 2543 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL sfb_t8_eco (not signed off): 1 passed; not run: ...

The deck item reads ``ran 862 KLayout rules``, with the extra rules, and gave no violation. The
GDS matched the database in wires and cells. Density was not checked, as in every run of this
project, and the SRAMs stay black boxes, which are the command's own notes.

With this run every released layout has passed the kit's extra rules on its own GDS.
