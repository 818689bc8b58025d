drc-extra-2: the off-grid Metal1 pins of the extra rules
=========================================================

Run drc-extra-1 left two things open on the top's GDS with the IHP extra
rules: 2,048 markers of ``metal1_pin_Offgrid`` from the back-end deck, and
the first extra deck (``extra0``) killed with signal 9 after about two
hours.

Markers
-------

The rule lies in the kit's ``rule_decks/geometry/3_1_offgrid.drc``. It takes
the Metal1 pin purpose (8/2), merged flat, and flags every vertex off the
5 nm grid. The deck has no marker cap, and 2,048 was the whole count, 512 in
each bank whatever its orientation, all 1 nm off in x.

Every one of them is a vertex of one box: the ``VDD!`` pin (8/2) of the
kit's cell ``RM_IHPSG13_1P_BLDRV`` at (0.001, 3.9; 0.601, 4.5) um, which is
already off the grid in ``RM_IHPSG13_1P_256x32_c2_bm_bist.gds``. Each
single-port SRAM places that cell 128 times, so four banks give 4 x 128 x 4
vertices. The bank's own sign-off passes because it reads the kit's SRAMs
as black boxes. At the top the bank is a macro of the project, and the SRAMs
nested in it are checked in full. The mirrored banks play no part: the
bank's GDS extent equals its LEF outline, and the placements and mirror
axes lie on the grid.

Fix
---

``flow/lib/gds.py`` now rounds an off-grid box of a pin purpose in a merged
cell onto the 5 nm grid, here to (0, 3.9; 0.6, 4.5) um, where it stays on
the drawn Metal1 beneath it. Any other off-grid shape of a merged cell stops
the stream. The pin purpose is no mask layer, so the masks do not change.
The GDS stage then runs ``scripts/gds_grid.py`` on every stream, which fails
on any vertex or placement off the grid, and ``make gds-grid-fault`` shows it
fail on a generated layout with one such box.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check on the top's GDS
     - route-6 as streamed for release 1.0
     - route-6 streamed with the fix
   * - the rule alone, in a copy of the kit's deck
     - 2,048
     - 0
   * - the kit's 193 off-grid rules, flat (16 min, 7.6 GB)
     - 2,048
     - 0
   * - ``scripts/gds_grid.py``
     - FAIL, 512 shapes
     - PASS, 874,506 shapes

The fixed stream differs from the old one in that box alone. On the layouts
of run route-8 the GDS stage's grid check passed on all 353,465 shapes of
the bank and 780,052 of the top.

An integrator who merges the kit's SRAM GDS again over the macro brings the
1 nm offset back, since the snapped cell keeps the kit's name.

The extra decks
---------------

``extra0`` is the first of the six parts into which sign-off splits the
kit's ``sg13g2_maximal.drc``: 194 front-end and device rules, run flat. On
the bank alone it took 835 s inside sign-off and 1,591 s with the SRAMs
read in full, at about 4.2 GB, on one core whatever the thread count. The
top flattens to 75.1 M shapes against 17.1 M, so the deck needs an estimated
2 to 2.6 hours and 14 to 20 GB, and the whole extra-rule run about 35 GB.

``make drc-extra`` was first started on the route-8 GDS with two cores beside
the project's own checks. With two cores sign-off ran the maximal deck as
one part (18.5 GB) next to the tiled deck (13.0 GB), and the candidate's
sign-off beside it would not have fitted the machine's 47 GB, so that run
was stopped after 35 minutes without a verdict.

After the release run (release-2) it ran again alone on the machine with
every core, on the same GDS (sha256 b5dbb472fba3125a...), first from the
release checkout and then from the project with the pending row removed.
Every deck finished, the extra decks in about 18 minutes, and none wrote a
marker::

    PASS  drc          3 of 3 items passed, 1264 s
          note: black boxes, not checked inside: fde_bank (passed in .../signoff/fde_bank/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The first of the two runs failed only because ``signoff/pending`` still
listed the item (nothing failed under it), and the row was removed. Sign-off
reads each bank as a black box here, since the bank's own sign-off with the
extra rules passed, and it leaves the kit's SRAMs out, so the SRAMs' inside
was judged by the kit's off-grid rules on the flattened top above and by
the GDS stage's grid check, not by the whole extra deck. Density was not
checked. With every core the run took about 20 minutes and stayed well
inside the machine's memory, against the two to three hours that one core
a deck had suggested.
