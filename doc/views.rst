Hand-off views
==============

The hand-off views describe both levels, the partition ``channelizer`` and the
top ``jacksmelt``, as they were laid out. They are written from the layouts of
record, which are the databases after each level's timing ECO in
``build/flow/LEVEL/eco/results``, and from sign-off's extraction of those
databases. ``make views`` builds them. Where the flow is not up to date, the
target runs it through the ECO stage first, so it also works from a clean
checkout.

Views
-----

Each level gets a folder of its own, ``build/views/channelizer`` and
``build/views/jacksmelt``. The file names below are the partition's, and the
top's follow the same pattern.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``channelizer.gds``
     - The layout with every cell below it, including the standard cells and
       the SRAMs. The top's stream also holds the whole layout of the
       partition, placed four times.
   * - ``channelizer.lef``
     - The abstract: outline, signal pins, supply pins and an obstruction over
       every layer that the level uses, with every pin shape opened in the
       obstruction of its own layer. At the top, the obstructions and an
       ``OVERLAP`` outline leave the PLL keep-out open.
   * - ``channelizer_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
       (1.32 V, -40 C), with the insertion delay of each clock pin
   * - ``channelizer.v``
     - The final netlist, without filler cells
   * - ``channelizer_lvs.v``
     - The final netlist with supply connections, for LVS. SRAMs and, at the
       top, the partitions are instances of their own views.
   * - ``channelizer_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - Parasitics of each corner
   * - ``channelizer_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - Constraints of each mode
   * - ``../views.sha256``
     - Digests of every view of both levels

Logs and intermediate files go to ``build/views/work``.

How the views are made
----------------------

The layout is the flow's stream of the ECO database. Its merge reads every
library again for each layout that contains it, and adds up cells of the same
name, so a cell such as a standard cell appears there with its shapes two or
three times. The view is written with each cell taken once, from the file that
it came from.

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``.
At the top, each placement blockage in a corner of the die is taken as a
keep-out. The target checks that no instance, pin or grid shape lies in it,
and then cuts it out of the obstructions.

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because with several corners loaded the fast model gets the
slow corner's clock-to-output. The session reads the flow's final
constraints without any ``set_driving_cell``. ``write_timing_model`` counts a
port's driving cell into the arcs of that port, and the clock port's into
every arc of the clock, while the parent level times its own drivers. Each
model reads sign-off's parasitics of its own corner, and the top's models are
written against the partition's models of the same corner. The partition's
models therefore differ from the flow's ``abstract_eco`` views, which read the
flow's own extraction at every corner.

The netlists and parasitics are copied from a sign-off run on the ECO
database (``signoff run --only parasitics``), which the target runs into
``build/views/work/LEVEL/signoff``. With ``VIEWS_SIGNOFF=build/signoff``, they
are taken from the last whole sign-off runs instead, which saves the two to
three minutes that the extraction of each level takes. The top's SPEF names
each partition pin as ``u_chanN:pin``. You read it flat with the partition's
SPEF for each instance, as ``scripts/flat_timing.tcl`` does.

The constraints of each mode are the committed ones in ``constraints/``, read
with all three corners and their parasitics loaded and then written out with
``write_sdc``. Each port budget appears as a number. It counts from the
register named by ``-reference_pin``, which is the one nearest the mean clock
arrival at every corner. The file therefore sources nothing and calls no
sign-off helper. Its header names the run that wrote it, the source file, the
database with its digest, and the parasitics. It also lists the mean arrival
of each clock at each corner, except for generated clocks.

Checks
------

Each step fails on a missing input and when one of its checks fails. It then
removes the file that it was writing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - The step fails when
   * - GDS
     - the stream has another top cell, or a cell of the standard-cell library,
       of a kit SRAM or of the partition differs in geometry from that layout,
       or the written stream differs in geometry from the flow's
   * - LEF
     - a supply port has no pin shape, a keep-out holds an instance, pin or
       grid shape, the abstract, read back, lacks a pin or obstructions, or
       a pin shape lies in, or closer than its layer's minimum spacing to, an
       obstruction of its own layer
   * - Liberty
     - the parasitics name a net or pin that the database lacks, any clock
       insertion or clock-to-output delay does not fall from slow to typical
       to fast, or a clock's minimum or maximum clock tree path differs by
       more than 1 ps from the earliest or latest arrival at that clock's
       register clock pins in the same session
   * - Netlist, SPEF
     - the sign-off run did not read the present database, or its parasitics
       check did not pass
   * - SPEF, read flat
     - the netlists lack a name from a SPEF, or a driver that has loads is not
       annotated, at any corner
   * - SDC
     - the parasitics name a net or pin that the database lacks, the file
       sources another file or calls a sign-off helper, or, read
       back, it differs from the committed constraints as the tool holds them,
       or its worst or total slack at any corner differs by more than 1 ps

Limits of the views
-------------------

The five shift clocks are generated inside the top from ``tck``. A Liberty
model cannot express their 10 ns steps, so the top's models give the scan
ports' arcs against ``tck`` alone. You time the scan ports in shift with the
shift constraints on the netlist and parasitics.

Sign-off loads one corner at a time and picks each budget's reference
register for that corner, so it can pick a different register at each corner.
The constraints in the views name one register for all three corners, chosen
in a session with all three loaded. Such a session mixes corners in the
latency of a generated clock, so the reference registers of the shift clocks
are chosen from mixed figures, and the slack that a step prints is not a
sign-off figure.

Options
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Variable
     - Meaning
   * - ``VIEWS_DIR``
     - Output folder, ``build/views`` by default
   * - ``VIEWS_SIGNOFF``
     - Folder of the sign-off runs that give the netlists and parasitics, one
       subfolder for each level. When it is empty (the default), the target
       runs the extraction itself.
   * - ``VIEWS_RUN``
     - Name of the run for the constraints' headers. By default it gives the
       commit and the date.
   * - ``VIEWS_CORES``
     - Threads for the sign-off extraction. Every other step takes one
       thread, and ``make -j`` runs them side by side.
