place-1: top floorplan stopped on SRAM names
=============================================

The bank placed, and the top floorplan stopped before any macro of the
synthesis unit was placed::

    flow: fde_top: u_analysis.u_delay1.u_macro at 723.36 1421.28 R0
    Error: floorplan.tcl, 14 flow: *u_synthesis*u_overlap0* matches 0 macros, not one

The RTL names the overlap SRAMs ``u_synthesis.g_macro[k].u_overlap``, where
the architecture names them ``u_synthesis.u_overlap0`` to ``u_overlap3``, and
the database escapes the brackets of the generate block. The floorplan and
the floorplan check now find each macro by a regular expression that takes
either name, with or without the escape. Run place-2 placed both levels.

The bank of this run placed at -2.339 ns and was superseded by place-2 on
newer RTL.
