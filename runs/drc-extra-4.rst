drc-extra-4: the IHP extra rules on the release 1.3 GDS
=======================================================

The top's DRC with the IHP extra rules ran on the GDS of release 1.3 (run
release-4, top GDS sha256 bb97464de516f7e7...), from the release checkout,
alone on the machine with every core (``make drc-extra``). Every deck
finished, and none wrote a marker::

    PASS  drc          3 of 3 items passed, 1132 s
          note: black boxes, not checked inside: fde_bank (passed in .../signoff/fde_bank/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The run took 19 minutes. As in run drc-extra-3, sign-off reads each bank as
a black box, since the bank's own sign-off passed its DRC in the same
release run, and it leaves the kit's SRAMs out. Density was not checked.
