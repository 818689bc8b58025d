drc-extra-1: the top's DRC with the IHP extra rules
===================================================

``make drc-extra`` ran ``signoff run signoff/fde_top-extra.toml --only drc``
on the top's final layout of run route-6, the GDS that release-1 checked,
in the background beside the other runs. It ended after 7,772 s without a
verdict on the rules:

.. code-block:: text

    ERROR drc          2 of 3 items passed, 7772 s
            error run: klayout exited with -9: no output; see .../drc/extra0.log
    SIGNOFF FAIL fde_top-extra (not signed off): 0 passed; failed: drc

The first of the six extra decks (``extra0``) was killed with signal 9 and
wrote nothing. The other five extra decks and the front-end and well decks
wrote no marker. The back-end deck wrote 2,048 markers of one category,
``metal1_pin_Offgrid``, all in the top cell, for example at
(2744.159, 1589.02) um inside ``u_bank1``, the copy mirrored about the
vertical axis. Sign-off did not judge them, because the run had failed.
The bank's own run with the extra rules passes in R0, so the markers point
at Metal1 pin shapes that leave the 5 nm grid when the bank is mirrored.
Their cause was not traced further in this session.

The item stays open (``fde_top-extra:drc`` in ``signoff/pending``). The next
step is to find the Metal1 pin shapes of the bank's abstract or GDS at 1 nm
offsets, and to run ``extra0`` alone with more memory and time.
