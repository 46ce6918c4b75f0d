Hand-off folder and the integrator's trial (r15)
================================================

The hand-off views existed before this run, but spread over two build folders, with the SPEF of
the flow rather than that of the sign-off and with mode constraints that source the sign-off
command's SDC procedures, which a chip team does not have. ``make handoff`` now writes one folder,
``build/handoff``, and ``make integrator-trial`` times the top from that folder alone. Both ran
on the signed-off layouts, bank r12 and top r13 at commit ``8f55f3d``, and their sign-off runs,
copied into a build folder of their own (nothing was rebuilt). The code is at commit ``a44a9f5``.

Hand-off folder
---------------

``make -j3 handoff THREADS=3`` took 3 minutes, nearly all of it the six sessions that write the
mode constraints. The GDS check found the bank's layout in the top's GDS and the manifest
listed 26 files::

    ctc_bank is placed 6 times
    ctc_bank holds 380804 shapes and 488563 cell instances (380804 and 488563 in its own GDS)
    cells under ctc_bank without layout: fakeram_256x128 fakeram_256x64
    PASS the bank's layout is merged
    26 files listed in build/handoff/MANIFEST.txt

Two faults of the first attempts shaped the target. The timer writes the mode constraints in
the units of the session (ps and fF) without a ``set_units`` line, so the target adds one, and it
names the slow library in every ``set_driving_cell``, so that the FF sessions of the first trial
stopped at ``library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found``. The target now drops
that option. The scripts of the target first stood in ``flow/scripts``, whose every Tcl file the
bank's stage stamps hash, so adding them restarted the bank's flow in the development copy. They now stand in ``flow/handoff``.

The top's GDS holds the bank once, merged by the flow, and needs no KLayout merge. Its standard
cells carry their shapes twice (``INVx1_ASAP7_75t_R`` has 102 shapes in the top's GDS and 51 in
the bank's), because the flow merges the bank's copy of each cell into the kit's cell of the same
name. The copies coincide, and the sign-off DRC and LVS of r13 passed on that file, so this is
left as it is.

Trial
-----

The trial ran as a new integrator would: a clean clone of the branch in ``/tmp``, its build
folder a link to a folder that held only a copy of ``build/handoff``, and
``env -i PATH=$PATH HOME=/tmp/h3x make integrator-trial``. It took 2.5 minutes at three
sessions at a time and passed::

    Mode   Corner Check    Trial ps   Sign-off Difference
    func   slow  setup        80.3       80.3       +0.0
    func   slow  hold         27.9       27.9       -0.0
    func   fast  setup       229.6      229.6       +0.0
    func   fast  hold          9.5        9.5       -0.0
    mbist  slow  setup        80.3       80.3       +0.0
    mbist  slow  hold         27.9       27.9       -0.0
    mbist  fast  setup       229.6      229.6       +0.0
    mbist  fast  hold          9.5        9.5       -0.0
    shift  slow  setup       300.3      300.3       +0.0
    shift  slow  hold         27.9       27.9       -0.0
    shift  fast  setup       662.4      662.4       +0.0
    shift  fast  hold          9.5        9.5       -0.0

    INTEGRATOR TRIAL PASS

The worst difference is +0.0023 ps, setup at FF in ``func`` and ``mbist`` (229.6073 ps against
229.6050 ps), on the path from ``ft_in_flush`` to ``u_ft_link.u_fill_gate.u_icg/ENA``. Its input
budget counts from a register chosen once for all three corners, where the sign-off chooses one
at each corner, and the two registers differ by that much at FF. The other differences are the
sign-off report's rounding to 1 fs. Per clock, ``ring_clk`` has 5,374.3 ps of setup slack at SS
and 15.7 ps of hold slack at FF (``func``), both far from binding.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The folder without ``ctc_bank/ctc_bank_fast.lib``
     - fails at once: ``FAIL missing: .../ctc_bank/ctc_bank_fast.lib``
   * - The bank's typical view in place of its fast view
     - fails: hold at FF 8.4 ps against 9.5 ps in every mode (-1.1 ps, over the 1 ps tolerance)
   * - The top's GDS with the bank cell's own shapes cleared (``make handoff-gds-bad-case``)
     - fails on 12 layers, for example ``layer 60/0: 0 shapes, 6776 in the bank's GDS``

Not checked
-----------

The wrong view was caught by 0.1 ps only. The trial compares the worst slack of each mode and
corner, which lies in the top's own logic, so a view that moves only the paths at the bank's
pins shows only where such a path is the worst. Comparing the slack of each path group or
endpoint with the sign-off's path reports would catch it with margin, and is not done.

The trial times the top with the bank's Liberty views, as a chip would. It does not time the
bank's own netlist, SPEF and SDC, and no tool outside this machine's has read the folder. The
Liberty views and the LEF abstracts are those of ``make bank-views`` and ``make top-views``,
unchanged here. The manifest's SHA-256 of both GDS files equals the sign-off reports' record of
them. A GDS holds the date it was written, so a rewrite of the same layout, as in the development
copy above, changes that hash, and only the date records differed (1,410 bytes). The power-virus
activity is not yet in the folder.
