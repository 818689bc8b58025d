drc-extra-3: the IHP extra rules on the release 1.2 GDS
=======================================================

The metal-only ECO of run route-9 adds a TopMetal1 strap and 15 TopVia2
arrays to the top and moves five TopMetal1 wires, so the top's DRC with the
IHP extra rules ran again on the GDS of release 1.2 (run release-3, top GDS
sha256 82891900fd36d632...), from the release checkout, alone on the machine
with every core (``make drc-extra``). Every deck finished, and none wrote a
marker::

    PASS  drc          3 of 3 items passed, 1378 s
          note: black boxes, not checked inside: fde_bank (passed in .../signoff/fde_bank/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The run took 23 minutes. As in run drc-extra-2, sign-off reads each bank as
a black box, since the bank's own sign-off with the extra rules passed in the
same release run, and it leaves the kit's SRAMs out. Density was not
checked.
