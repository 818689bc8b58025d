drc-extra-5: the IHP extra rules on the release 1.4 filled GDS
==============================================================

The top's DRC with the IHP extra rules and the kit's density rules ran on
the filled GDS of release 1.4 (run route-11, top stream sha256
00eca4bd8d26fc1e...), which the clean checkout of run release-5 rebuilt byte for
byte (``make drc-extra``). Every deck finished, and none wrote a
marker::

    PASS  drc          3 of 3 items passed, 1190 s
          note: black boxes, not checked inside: fde_bank (passed in .../signoff/fde_bank/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The run took 20 minutes. It was not alone on the machine: the release
checkout's flow ran beside it on eight threads. Sign-off reads each bank as
a black box, since the bank's own sign-off passed its DRC, with the extra
and density rules, in run signoff-7, and it leaves the kit's SRAMs out.
