ECO stage on the routed layout
==============================

``flow/eco.tcl`` (``make eco``, which ``make gds`` runs after routing) opens
the routed database with sign-off's three corners loaded (SS, TT and FF),
extracts the wires, and repairs what still misses: first by sizing cells
alone, then with buffers, each in at most two rounds that route and extract
their changes again and are undone if they lose. Hold is padded only where it
misses 3 ps, and the registers behind the functional inputs keep their 15 ps
margin (run record "Hold cells by class"). The stage then fills the rows,
checks the routing and the placement, and writes the final DEF, the netlist
and the database that the GDS and the views are made from. Every cell that it
adds, removes or resizes is listed in ``eco_changes.tsv`` beside the layout.

Run ``hold_d``
--------------

On both revisions the routing stage had already met every corner, and the
ECO changed nothing:

.. code-block:: text

   Routed, before the ECO:
     slow     setup     15.0 ps  hold      9.7 ps
     typical  setup    139.4 ps  hold      7.3 ps
     fast     setup    195.1 ps  hold      3.1 ps
   ECO: 0 cells added, 0 removed, 0 resized (eco_changes.tsv)

=========  ===============  ===============  =======  ======
Revision   Setup SS before  Hold FF before   Changes  Router
=========  ===============  ===============  =======  ======
base       +15.0 ps         +3.1 ps          none     0
short      +8.7 ps          +3.0 ps          none     0
=========  ===============  ===============  =======  ======

The slacks are the layout's own extraction. The stage took about 21 s of tool time on the base.
Run ``hold_e``
--------------

The first full sign-off read hold at FF up to 4.4 ps worse than the layout's
extraction on shift paths between registers (run record "Sign-off of the base
revision"), so the stage now pads every end below 6 ps:

=========  ==============  ==================  ===============  ======
Revision   Hold FF before  Hold FF after       Changes          Router
=========  ==============  ==================  ===============  ======
base       +3.1 ps         +6.0 ps             2,558 added      0
                                               (HB1xp67), 8
                                               resized
short      +3.0 ps         +6.0 ps             2,928 added, 5   0
                                               resized
=========  ==============  ==================  ===============  ======

Setup at SS stayed at +15.0 ps on the base and moved from +8.7 to +9.0 ps on
the short revision. The stage took under a minute of tool time. Its setup
rounds have not yet had a miss to repair on this design, so they are untested
here beyond their running.
