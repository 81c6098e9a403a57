Project checks
==============

sl_resync is signed off by the installed sign-off command together with the project's own checks. Five of them
measure the targets that the command leaves out: the Gray pointer buses, the insertion delay and skew of the clock
trees, the share of SLVT cells, a scan shift through every chain, and the state of the control outputs after reset.
Three more hold the hand-off views to the layout that they describe: the timing models, the LEF abstract and the GDS.
Each reads the final layout, netlist or views from the level's build folder (``build/sl_resync``, or
``build/sl_resync_b8`` with ``LEVEL=sl_resync_b8``), prints a short table and ends with one line:

.. code-block:: text

   CHECK <name> PASS
   CHECK <name> FAIL <figures>

A script exits with 0 when it passes, 1 when a limit is missed and 2 when it cannot run: an input is missing or
unreadable, a netlist or DEF line is not understood, a bus or chain is not found, or a simulation times out or ends
early. A crash of the tool or an error in a script gives a non-zero code without the CHECK line. Every code other
than 0 is a failure.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - Check
     - Script
     - Reads
     - Limit
   * - gray_bus
     - ``scripts/gray_bus.tcl``
     - ``8_final.def``, ``8_final.spef``
     - longest path at most 700 ps and bit-to-bit spread under 150 ps, on each of the eight buses at SS, TT and FF
   * - clock_tree
     - ``scripts/clock_tree.tcl``
     - ``8_final.def``, ``8_final.spef``
     - CORE_CLK insertion at most 350 ps and skew at most 80 ps, RXCLK0 to RXCLK3 at most 250 ps and 80 ps, at
       SS, TT and FF
   * - slvt_share
     - ``scripts/slvt_share.tcl``
     - ``8_final.def``
     - at most 35% of the standard cells are SLVT
   * - scan_shift
     - ``scripts/scan_shift/run.sh``
     - ``8_final.v``
     - every chain returns its pattern intact
   * - post_reset_x
     - ``scripts/post_reset_x.sh``
     - ``8_final.v``
     - no control output is unknown in the 200 core cycles after reset
   * - view_timing_MODE_CORNER
     - ``scripts/view_timing.tcl``, ``scripts/view_timing_compare.tcl``
     - ``views/``: model, netlist, SPEF and constraints
     - every arc of the model within 2 ps or 1% of the flat figure, six models
   * - view_lef
     - ``scripts/view_lef.py``
     - ``views/sl_resync.lef``, ``8_final.def``
     - die size, every pin shape and the obstructions equal to the layout
   * - view_gds
     - ``scripts/view_gds.py``
     - ``8_final.gds``, ``views/sl_resync.lef``
     - top cell, outline and a labelled pin shape on every pin of the LEF

The limits of the first five are the specification's targets, those of the timing checks in :doc:`specification`,
sections Clock trees and Timing budgets. The two timing checks run in OpenROAD, the SLVT count in tclsh, and the two
simulations in the simulator that ``tools/`` names. The view checks run in the layout tool (flat timing), tclsh and
Python with the KLayout module, and ``make check-views`` runs all three.

Gray pointer buses
------------------

Each lane has two six-bit Gray pointers that cross between its clock and CORE_CLK.

.. list-table::
   :header-rows: 1

   * - Bus
     - Source register
     - Synchronizer first stage
   * - ``wr_gray n``
     - ``u_lane<n>.wr_gray_q[5:0]``
     - ``u_deskew.u_rd<n>.u_wr_gray_sync.stage1_q[5:0]``
   * - ``rd_gray n``
     - ``u_deskew.u_rd<n>.rd_gray_q[5:0]``
     - ``u_lane<n>.u_rd_gray_sync.stage1_q[5:0]``

The registers are found by name in the layout, with any suffix that synthesis appends to a register bit
(``u_lane0.wr_gray_q[3]$_SDFF_PP0_``). A bus fails unless both ends hold exactly bits 0 to 5. For each bit the script
takes the longest path from the source flop's CLK pin to the D pin of its synchronizer flop, and reads from that path
the arrival at D less the arrival at CLK. The figure is clock-to-output plus wires and cells without clock latency,
and it does not depend on whether the constraints give the crossing ``-ignore_clock_latency``. The spread of a bus is
its longest bit less its shortest bit, each bit taken at its longest path.

Timing uses the kit's SS, TT and FF Liberty of the RVT, LVT and SLVT cells, the macros' typical view at every corner,
and ``constraints/func.sdc`` with the clocks propagated, so the derates are those of the constraints. The parasitics
come from ``SPEF_FILE`` and are read at all three corners, because the kit has one set of extraction rules. Without
``SPEF_FILE`` a routed layout is extracted in the same session with the platform's rules, and a layout without
wires is refused unless ``PARASITICS=placement`` asks for placement estimates.

The check fails on the layout that ``tests/cases/far_sync_flop.tcl`` makes from the layout of the clock tree stage
(``5_cts.def``), with bit 3 of the synchronizer of the lane 2 read pointer moved 200 um into the core. With placement
estimates the spread misses at SS and TT:

.. code-block:: text

   bus        corner   longest  shortest   spread  longest bit
   rd_gray 2  SS         296.1      97.0    199.1  3   spread over 150.0
   rd_gray 2  TT         216.0      63.6    152.4  3   spread over 150.0
   rd_gray 2  FF         173.7      44.8    128.9  3
   worst delay=296ps spread=199ps, limits 700.0 ps and under 150.0 ps
   CHECK gray_bus FAIL delay=296ps spread=199ps

On the unchanged layout this bus has a spread of 7.8 ps at SS, and the check passes with 136 ps and 23 ps at worst.

The check does not cover crosstalk, the other crossings (link request, status levels, write-side reset), whose
700 ps bound sign-off times, or the synchronizers' resolution time.

Clock trees
-----------

The sinks of a clock are the clock pins of every edge-triggered register that it reaches, the reset synchronizers
included, and every macro clock pin that it reaches. Macro pins are taken by their Liberty clock attribute, because
a pin that only writes, such as ``wclk`` of an elastic buffer, is no register clock to the timer. Every sink must be
reached by exactly one of CORE_CLK and RXCLK0 to RXCLK3, and a sink that none reaches fails the check. Clock gates and
muxes are not sinks.

The insertion delay of a sink is the late arrival of the rising clock edge at its pin less the arrival at the clock
port, so the port's driving cell is left out. The derates of ``constraints/func.sdc`` apply, which makes the late
arrival 5% longer than the nominal one. The skew of a clock at a corner is its latest sink less its earliest. Corners,
constraints and parasitics are read as for the Gray buses, with ``::clock_tree_built`` set. Placement estimates price
clock wires at the kit's clock wire values and read the trees markedly longer than extraction does, so only the
routed layout's figures count. The script prints a row for each clock and corner, and the three latest and the
earliest sink of each clock at the corner where it is slowest.

The same moved flop fails this check as well, since its clock wire from the leaf buffer is now 200 um long. On the
unchanged layout RXCLK2 reaches 196.0 ps with a skew of 32.0 ps at SS. The insertion figure of the last line is that
of CORE_CLK, which misses its target on this layout before the move too, with placement estimates:

.. code-block:: text

   clock     corner  sinks  earliest    latest    skew  limits
   RXCLK2    SS        188     164.1     271.7   107.6  250/80 insertion over skew over
   RXCLK2    TT        188     123.7     226.9   103.1  250/80 skew over
   RXCLK2    FF        188     102.8     203.7   100.9  250/80 skew over
   RXCLK2    SS         271.7  u_lane2.u_rd_gray_sync.stage1_q[3]$_DFF_P_/CLK
   CHECK clock_tree FAIL insertion=460ps skew=108ps

The check does not cover clock slew and pulse width, which sign-off checks, or SCAN_CLK, which has no insertion
target.

SLVT share
----------

The script counts the instances of the COMPONENTS section of a DEF, or of a flat netlist, by the threshold voltage in
the master's name (``_R``, ``_L``, ``_SL``, ``_SRAM``). Taps, fillers and decaps (masters ``TAPCELL*``, ``FILLER*``
and ``DECAP*``) carry no logic and are left out, as are the macros. The share is a count of cells, not of area. A DEF
whose COMPONENTS count differs from the entries that it lists, or that holds a line that is not understood, is
refused.

``tests/cases/slvt_heavy.def`` holds ten standard cells, five of them SLVT, and two taps:

.. code-block:: text

   standard cells                  count    share
   RVT                                 3   30.00%
   LVT                                 2   20.00%
   SLVT                                5   50.00%
   SRAM                                0    0.00%
   total                              10
   taps, fillers, decaps (out)         2
   macros (out)                        0
   SLVT share 50.00%, limit 35.0%
   CHECK slvt_share FAIL 50.00%

Scan shift
----------

The chains are traced in the netlist and then shifted in simulation. OpenROAD reads the netlist with the kit's LEF and
slow-corner Liberty and walks back from each ``scan_out[k]``:

* a scan flop (a cell with SI and SE pins) counts one stage, and the walk goes on from its SI pin;
* any other cell must act as a buffer or an inverter in shift mode, with every other input held by scan_mode,
  scan_en or a tie cell (the AND gate with scan_mode at each scan output is one such cell);
* the walk ends at a port, which must be ``scan_in[k]``.

Whether a flop inverts is found from its Liberty next state with SE high and its output function. The kit's SDFH has
only QN, so each flop inverts, and a chain of odd length inverts its pattern. A net with no driver or several, a
flop met twice, or a cell that passes no chain input stops the trace. The lengths and inversions are written to
``scan_chains.svh`` in the work folder.

The testbench ``scripts/scan_shift/scan_shift_tb.sv`` holds scan_mode and scan_en high, runs SCAN_CLK at 10 ns,
keeps the resets released and every other input low, and starts from unknown state. Each chain gets a pseudo-random
pattern of its own for twice the longest chain plus 16 cycles. From cycle L - 1 on (L the chain's length), the bit at
``scan_out[k]`` must equal the bit sent L - 1 cycles earlier, inverted where the chain inverts, so every bit of the
first load must come out. An unknown bit counts as a mismatch.

The simulation uses the kit's cell models with their timing checks and path delays off, copied into the work folder
by ``scripts/gate_sim_models.sh``. The kit ships RVT models only, so the LVT and SLVT copies are renamed from them.
The copies give flop and latch outputs 10 ps of delay, so the result does not depend on the order in which a
simulator evaluates the zero-delay clock buffers. The macros use the models in ``models/``.

``tests/cases/scan_shift_stuck_enable.tcl`` ties SE of ``u_lane1.sync_ok_q`` low in the placed netlist
(``4_place.v``). The wiring of chain 5 is intact, so the trace passes, and the simulation fails from the first bit
that it checks:

.. code-block:: text

   chain length inverts  checked  errors  first error
   4        184       0     6695       0  -1
   5        184       0     6695    6695  183  broken
   6        184       0     6695       0  -1
   CHECK scan_shift FAIL failed=1/8

The check does not cover capture, the timing of the shift paths (sign-off times shift mode) or the 27 flops of the
nine reset synchronizers (all three stages of each), which are on no chain.

Control outputs after reset
---------------------------

The testbench ``scripts/post_reset_x.sv`` simulates the netlist in four states, with every flop unknown at the start.
CORE_CLK runs at 941 ps, each lane clock at 8.138 ns with a phase of its own, and SCAN_CLK at 10 ns, with scan_mode
and scan_en low. All five resets are asserted for 33 ns, the shortest that the specification allows with the lane
clocks running (:doc:`specification`, section Resets), and released together. Data inputs are low and no valid input
is asserted. fft_out_ready and pkt_out_ready stay low through reset and the first 100 cycles after it, so a clock
gate that opens only for them stays shut unless reset opens it (design review R8), and then go high. At each falling
CORE_CLK edge of the 200 cycles after release the testbench samples these outputs, and any unknown or floating value
fails the check.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
   * - fft_out_valid, dmrs_in_ready, pkt_in_ready, pkt_out_valid, pkt_out_last, agc_strobe
     - CORE_CLK
   * - rx0_sync_n to rx3_sync_n
     - RXCLK0 to RXCLK3
   * - scan_out[7:0]
     - gated by scan_mode

Cell and macro models are those of the scan shift. ``tests/cases/post_reset_x_gated_valid.tcl`` puts the register
behind pkt_out_valid in the placed netlist behind a clock gate whose enable stays low. A gate without its reset term
does the same while the L1 controller stalls through reset:

.. code-block:: text

   output          unknown  first cycle
   pkt_out_valid       198  2  unknown
   pkt_out_last        101  0  unknown
   CHECK post_reset_x FAIL unknown=2/18

The check covers one reset of all domains together. Resets of one domain, resets in mid-traffic and a random start
state are runs of the testbench (:doc:`verification`). Data outputs may stay unknown where their valid is low. The
cell models are pessimistic about unknowns, so a failure can also come from logic that is defined in silicon, such
as a mux whose select is unknown between equal inputs.

Hand-off views
--------------

The views of :doc:`integration` (section Views) are checked against the layout that they were written from, after
every build and before the copies in ``handoff/`` are renewed.

Timing models
~~~~~~~~~~~~~

Each of the six models is compared with flat timing of the block in the same mode at the same corner, one layout-tool
session each. The session reads the routed netlist of the views, the SPEF of that corner, the kit's libraries of that
corner and the copy of the mode's constraints that the model was written from, which has no ``set_driving_cell``. Every
arc of the model counts from the clock edge at the clock pin, with zero slew there and at the data pin, and holds no
clock uncertainty. The session therefore replaces the port delays by a zero input delay against each clock in turn,
sets the uncertainty to zero, and measures:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Arc
     - Flat figure
     - Model arc
   * - setup
     - data arrival plus setup time less the capture clock latency, the worst over the registers that the clock
       captures from the input, with the derates of the constraints
     - ``setup_rising``, rise and fall constraint
   * - hold
     - capture clock latency plus hold time less the data arrival, the worst over those registers, with the derates
     - ``hold_rising``
   * - clock to output
     - early and late arrival at the output for each clock, without derates, at a load of 10 fF
     - ``rising_edge`` with ``sdf_cond`` (early) and without (late), at 10 fF plus the pin's own capacitance
   * - clock tree
     - earliest and latest arrival at the register clock pins, without derates, from ``report_clock_latency``
     - ``min_clock_tree_path`` and ``max_clock_tree_path``

The delay arcs are measured without derates because the models are written so. The top level applies its derates
to them, and the setup and hold arcs already hold the block's (:doc:`integration`, section Views). The recovery check
of a reset synchronizer counts as setup, as in the model. A path under a ``-ignore_clock_latency`` bound reports no
capture latency, so the latency is read at the register's clock pin. The output tables count the port's own wire
in their load, which the model gives as the pin's capacitance, so they are read at the flat load plus that capacitance.

Every arc of the model must have a flat figure and every flat figure an arc. A pair that differs by more than 2 ps and
by more than 1% of the flat figure fails. Pulse width and minimum period arcs are counted and not compared. A path from
an input port to an output port stops the check, because the models hold no such arc and the block has none. The
session writes its figures to ``checks/views/flat_MODE_CORNER.tsv``, and ``scripts/view_timing_compare.tcl`` reads
the model's tables at the same slew and load and compares.

On the passing layout of run F1 (commit 2ce91be), with its views written again by commit 3ddd3ef,
every arc of the six models agreed. Each session took 5 to 8 s on one core, and ``make check-views`` about 50 s:

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs compared
     - Worst setup and hold (ps)
     - Worst clock to output (ps)
     - Worst clock tree (ps)
   * - func, slow
     - 1449
     - 0.01
     - 1.10
     - 0.01
   * - func, typical
     - 1449
     - 0.01
     - 0.46
     - 0.01
   * - func, fast
     - 1449
     - 0.01
     - 0.58
     - 0.00
   * - shift, slow
     - 1468
     - 0.01
     - 1.10
     - 0.00
   * - shift, typical
     - 1468
     - 0.01
     - 1.12
     - 0.00
   * - shift, fast
     - 1468
     - 0.01
     - 0.64
     - 0.00

The clock-to-output differences come from reading the tables between their load points.
``tests/cases/view_arc_moved.tcl`` copies the func model at the slow corner with the setup arc of fft_out_ready
against core_clk 20 ps later, and the comparison fails on both of its edges:

.. code-block:: text

   setup               421        20.00  fft_out_ready core_clk rising rise
   miss: setup fft_out_ready core_clk rising fall flat 183.14 ps, model 203.14 ps, +20.00 ps
   miss: setup fft_out_ready core_clk rising rise flat 173.14 ps, model 193.14 ps, +20.00 ps
   CHECK view_timing_arc_moved FAIL misses=2

The check does not cover the rest of each table (other slews and loads), the pulse width and minimum period arcs,
or the constraint files, which only the sign-off's rebuilt comparison holds. The flat figures and the models come
from the same timer, so an error of its delay calculation that both share is not seen here. The sign-off times the
flat layout with a timer of its own.

LEF abstract
~~~~~~~~~~~~

``scripts/view_lef.py`` reads the abstract, the final DEF and the kit's technology LEF. The die size must equal the
abstract's size. Every pin must be in both, with the same direction and use and the same set of rectangles, each with
its layer and position from the die's lower left corner. The edge that a rectangle touches is printed with it, so a
pin that moves to another edge is named as such. Every routing layer that the DEF routes on, in its nets and special
nets, must carry an obstruction over the whole die in the abstract, and no other routing layer may. Obstructions on
other layers must stay inside the die. A DEF line that the script does not understand, a die that is not a rectangle
and a pin shape other than a rectangle stop the check.

GDS
~~~

``scripts/view_gds.py`` reads the GDS with the KLayout module, the abstract and the kit's KLayout technology file for
the layer map (metal ``n/0``, pin ``n/251``, label ``n/2``, die area ``235/0``). The GDS must have exactly one top
cell, named as the abstract's macro. Its die area shape must be one rectangle equal to the abstract's outline, and no
shape may reach outside it. Every rectangle of every pin of the abstract must be a pin shape on its layer, and every
pin must have a label with its name on the label layer of one of its rectangles, inside that rectangle. A pin shape or
a label that belongs to no pin of the abstract fails too.

On the layout of run F1 both checks pass. Its die is 220.32 x 285.12 um, and its 398 pins hold 488 rectangles: 92 on
the west edge and 118 on the east edge on M4, 134 on the north edge and 52 on the south edge on M5, and the supply
straps, 52 on M8 and 40 on M9. The abstract blocks M1 to M9, the layers that the layout routes on.

``tests/cases/view_pin_moved.tcl`` copies the abstract with the pin rx0_data[0] moved 1 um north along the west edge.
Both checks fail on it:

.. code-block:: text

   fault: pin rx0_data[0]: M4 0.000 234.384 0.084 234.408 (west) of the layout is not in the abstract
   fault: pin rx0_data[0]: M4 0.000 235.384 0.084 235.408 (west) of the abstract is not in the layout
   CHECK view_lef FAIL faults=2
   fault: pin rx0_data[0]: no M4.PIN shape at 0.000 235.384 0.084 235.408
   fault: pin rx0_data[0]: no label on its pin shapes (labels: M4 at 0.042 234.396)
   fault: M4.PIN shape 0.000 234.384 0.084 234.408 belongs to no pin of the abstract
   CHECK view_gds FAIL faults=3

``make check-views-faults`` makes both bad inputs and fails unless all three checks find them, each with exit code 1.
The abstract and the GDS checks do not cover the cells' layouts, which the sign-off's DRC and LVS judge, or the
empty SRAM cells of the GDS.

Releases
--------

A release is its commit together with the manifest that ``make handoff`` wrote from its build. The manifest gives the
size and SHA-256 of the GDS, the netlist and the three SPEF files, and the SHA-256 of the final database. The files
are named under the build folder of the release (``build/sl_resync``).

Manifest comparison
~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` holds a build folder to a manifest with ``scripts/manifest_compare.py``. ``MANIFEST``
defaults to ``handoff/manifest.txt`` and ``COMPARE_BUILD`` to the build folder. Each file of the manifest is looked
up under ``COMPARE_BUILD`` in place of the folder of the manifest's final database, so the hashes are compared as
written. The script prints one line a file and a CHECK line, and exits with 1 when a file is missing or differs in
size or hash. It exits with 2 on a line of the manifest that it does not understand, a manifest without the final
database line, or a file outside the database's folder.

.. code-block:: text

   make handoff-compare MANIFEST=handoff/release_1.0/manifest.txt COMPARE_BUILD=build/release_1.0/sl_resync

``make handoff-compare-faults`` writes two broken copies of the manifest (``tests/cases/manifest_faults.py``), runs
them against the build that the manifest lists and fails unless both are refused:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected
   * - ``netlist_hash.txt``
     - one digit of the netlist's SHA-256
     - exit 1, ``DIFF sha256 differs`` on ``views/sl_resync.v`` only
   * - ``torn_line.txt``
     - the typical SPEF line cut after 40 characters
     - exit 2, ``unparsed line``

Stream dates
~~~~~~~~~~~~

Every BGNLIB and BGNSTR record of a GDS stream holds two dates. ``flow/gds.py`` writes the stream without
timestamps, which KLayout then fills with zeros, so two streams of the same DEF are the same file. The GDS of release
1.0 was written before that change and holds the date of writing (2026-12-25 08:37:31 in all 297 records).
``scripts/gds_dates.py`` lists the dates of a stream, and with ``--set`` writes a copy with the dates of a file in the
same form. A line of that file names a record, or gives the dates of every record of its kind with the name ``*``.

.. code-block:: text

   python3 scripts/gds_dates.py build/sl_resync/8_final.gds
   python3 scripts/gds_dates.py IN.gds --set handoff/release_1.0/gds_dates.txt -o OUT.gds

Release rebuild
~~~~~~~~~~~~~~~

``make release-1.0`` rebuilds release 1.0 from the repository alone. The commit is given by the make variable
``RELEASE_COMMIT_1.0``, and ``handoff/release_1.0`` holds the copy of the release's manifest and its stream dates
(``gds_dates.txt``). A later release adds its own variable and folder, and is built as ``make release-N``. The target:

#. exports the release commit with ``git archive`` into ``build/release_1.0/source``, which is never committed,
#. links ``build`` in that tree to ``build/release_1.0``, so that the tree's own build folder ``build/sl_resync`` is
   ``build/release_1.0/sl_resync`` and every path in the build is the one of the release build,
#. runs the tree's own Makefile with the targets ``final``, ``gds`` and ``views``, as its ``make signoff`` builds them,
   with ``CPU_SET`` passed on and none of the other variables of the calling make,
#. writes the stream dates of ``gds_dates.txt`` into ``build/release_1.0/sl_resync/8_final.gds``,
#. compares the build with the manifest copy and fails on any difference.

It needs the git history, ``FLOW_HOME`` and the installed tools, and no network. The rebuilt
``build/release_1.0/sl_resync/8_final.odb`` is the database that a later change to release 1.0 starts from. A second
``make release-1.0`` exports the tree again, but its stamps find every stage up to date, so only the dates and the
comparison are run.

``make release-1.1`` rebuilds release 1.1 (commit b7dc77e) into ``build/release_1.1/sl_resync`` in the same way. The
Makefile of that commit starts its metal-only change from its own rebuild of release 1.0, made by its own
``release-1.0`` rule, which the build link places in ``build/release_1.1/release_1.0``. That rule runs ``git archive``
in the exported tree, which is no repository, so the calling make passes this repository's git folder to the tree's
make as ``GIT_DIR``. No build step of either release reads git. The GDS of release 1.1 was written without dates, so
its ``gds_dates.txt`` holds zeros and leaves the rebuilt stream as it is. ``handoff/release_1.1`` also keeps the
release's abstract and six timing models, copies of those that the release committed in ``handoff/``, for the
comparisons of section New layout against release 1.1.

``make release-1.1 CPU_SET=10-13`` on commit e06d254 took 9 minutes from an empty build folder. The rebuild of
release 1.0 inside it and release 1.1 itself each compared equal with their manifests, and the abstract and the six
timing models of the rebuild equal the copies in ``handoff/release_1.1`` byte for byte:

.. code-block:: text

   handoff_compare: build/release_1.1/sl_resync against handoff/release_1.1/manifest.txt (build/sl_resync in the manifest)
   same             build/release_1.1/sl_resync/8_final.odb
   same             build/release_1.1/sl_resync/8_final.gds
   same             build/release_1.1/sl_resync/views/sl_resync.v
   same             build/release_1.1/sl_resync/views/sl_resync_slow.spef
   same             build/release_1.1/sl_resync/views/sl_resync_typical.spef
   same             build/release_1.1/sl_resync/views/sl_resync_fast.spef
   CHECK handoff_compare PASS files=6

``make release-1.0`` on commit ef46c09, whose tree's make now also gets ``GIT_DIR``, then passed on its own in 7 minutes,
with the same six files equal.

``make release-2.0`` rebuilds release 2.0 (commit a6959f8, on which the release run of the sign-off passed) into
``build/release_2.0/sl_resync`` with ``handoff/release_2.0``, which also keeps that release's abstract and six timing
models. Release 2.0 is a new layout, so its make builds no earlier release, and its stream, like that of 1.1, holds
no dates. ``make release-2.0 CPU_SET=6-9`` on commit 425e44e took 6 minutes from an empty build folder. All six files
of the manifest compared equal, and the abstract, the six timing models, both constraint files and the PHY view of
the rebuild equal those that release 2.0 committed in ``handoff/`` byte for byte:

.. code-block:: text

   gds_dates: 300 dates written to build/release_2.0/sl_resync/8_final.gds
   handoff_compare: build/release_2.0/sl_resync against handoff/release_2.0/manifest.txt (build/sl_resync in the manifest)
   same             build/release_2.0/sl_resync/8_final.odb
   same             build/release_2.0/sl_resync/8_final.gds
   same             build/release_2.0/sl_resync/views/sl_resync.v
   same             build/release_2.0/sl_resync/views/sl_resync_slow.spef
   same             build/release_2.0/sl_resync/views/sl_resync_typical.spef
   same             build/release_2.0/sl_resync/views/sl_resync_fast.spef
   CHECK handoff_compare PASS files=6

``make release-2.0`` and ``make release-1.1`` (which builds release 1.0 first, with its own comparison) ran again
with the Makefile of commit d6b6602, during the work on release 3.0: every manifest file of all three releases
compared equal.

``make release-3.0`` rebuilds release 3.0 (commit 8a1355f, on which the release run of the sign-off passed; its layout
was built on 017bc0b, and the commits in between change documents only) into ``build/release_3.0/sl_resync`` and
compares it with ``handoff/release_3.0``, which also keeps the release's abstract, six timing models, constraints and
PHY view. Its stream holds no dates, like those of 1.1 and 2.0. ``make release-3.0 CPU_SET=10-14``, started from an empty
``build/release_3.0`` while other runs shared the machine, took about 10 minutes, and all six files of the manifest
(database, GDS, netlist and the three SPEF files) compared equal (``CHECK handoff_compare PASS files=6``).

Metal-only change
-----------------

A release made as a metal-only change of an earlier one (release 1.1 of release 1.0) has five more checks and reports,
which compare it with the rebuild of its base in ``build/release_1.0/sl_resync`` (``ECO_BASE``). ``make signoff``
runs them all.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Target
     - Script
     - Result
   * - ``eco-diff``
     - ``tools/eco_diff.py``
     - the registers and compare points in which the new synthesized netlist differs from the base's, found by the
       equivalence checker's search; it fails if the checker ends other than without a proof, or its report lacks the
       diagnosis
   * - ``eco-paths``
     - ``scripts/eco_paths.tcl``
     - the worst setup (SS) and hold (FF) slack through every changed net, in func and shift mode, on the base and on
       the changed layout, from the flow's extraction
   * - ``eco-masks``
     - ``scripts/mask_changes.py``
     - every drawing layer of the kit's layer table as changed or unchanged, by a hierarchical XOR of the two streams
       (``strmxor``); it fails where a held layer changed, and exits with 2 on a line of the XOR that it does not
       understand
   * - ``eco-lef``
     - (make recipe)
     - the abstract of the build is byte-identical to the base's, which the top level placed and routed against
   * - ``check-spares``
     - ``scripts/check_spares.tcl``
     - every spare of the final layout is fixed, and is either free (all inputs on its tie cell, output unloaded) or
       used as ``reports/9_eco_patch.txt`` lists it, with its listed cell (on a new layout, which makes no metal-only
       change, every spare must be free)

The held layers (``HELD_MASKS``) are the base layers, M1 and V5 to M9. ``make eco-masks-faults`` holds M2 as well,
which the change routes on, and requires the comparison to fail on it. ``make eco-lef-faults`` compares the base's abstract
with the one of ``check-views-faults`` that has a pin moved by 1 um, and requires a failure. ``make check-spares-faults`` gives the check
a report (``tests/cases/spares_listed_free.txt``) that lists the AGC's spare AO22 as used, which every new layout leaves
tied off, and requires the check to find it listed as used but left unconnected. The floorplan check
reads the base's placement, which the sign-off's frozen check holds for the changed layout, because the final layout
also holds the clock tree and hold cells that the check's chain and scan-enable tracing does not expect.

New layout against the release it replaces
------------------------------------------

Release 2.0 is a new layout that the modem top level must take in place of release 1.1 without change (:doc:`integration`,
section Clocks). Two checks held its views to those of release 1.1, which ``handoff/release_1.1`` keeps as committed
by that release: the abstract ``sl_resync.lef`` and the six timing models. ``make signoff`` runs both and their fault
cases.

Release 3.0 takes release 2.0's place in the outline, pins and pin order, so the abstract is held to
``handoff/release_2.0/sl_resync.lef`` (``ABSTRACT_REFERENCE``, byte for byte release 1.1's). Its top level, the 1.25 GHz
modem's, is closed anew, so the register clock arrival is compared with release 2.0's timing models
(``RELEASE_VIEWS=handoff/release_2.0``) and reported, not held: ``ARRIVAL_LIMIT`` defaults to ``report``, under which
every row reads ``info`` and the check ends on ``CHECK clock_arrival PASS report-only``. A limit in ps
(``ARRIVAL_LIMIT=5``) holds it as for release 2.0, and the fault case runs so. A model that cannot be read still stops
the check with exit code 2 in either form.

Release 5.0 of sl_resync_b8 took release 4.0's place in the second modem's top level on a smaller outline, with the
same pin sides and pin order, and was compared with ``handoff/release_4.0/sl_resync.lef`` on a new outline
(``ABSTRACT_MODE=--outline``). The derivative's layouts now take release 5.0's place: the abstract is held byte for
byte to ``handoff/release_5.0/sl_resync.lef`` and the register clock arrival is reported against release 5.0's timing
models (``RELEASE_VIEWS=handoff/release_5.0``). sl_resync keeps the comparison with release 2.0 as above.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Target
     - Script
     - Limit
   * - ``abstract-compare``
     - ``scripts/abstract_compare.py``
     - the macro's name, size and origin equal (abstract_size), and every pin present in both with the same direction,
       use, shape and port rectangles (abstract_pins); on a new outline, the size and pin positions listed, and each
       pin's side, order along it, layers and rectangle sizes equal, with the obstructions over the whole block
       (abstract_obs)
   * - ``check-clock-arrival``
     - ``scripts/clock_arrival.tcl``
     - for release 2.0, the register arrival of core_clk (func) and scan_clk (shift) within 5 ps of release 1.1 at the
       slow and fast corners; for release 3.0, the same figures against release 2.0, and for release 5.0 of
       sl_resync_b8 against release 4.0, reported

Abstract comparison
~~~~~~~~~~~~~~~~~~~

``ABSTRACT_LEF`` defaults to ``build/sl_resync/views/sl_resync.lef`` and ``ABSTRACT_REFERENCE`` to
``handoff/release_1.1/sl_resync.lef``. Coordinates are compared as decimal numbers in microns, and a rectangle is
taken by its lower left and upper right corners whatever the order of its corners in the file. The rectangles of a pin
are compared as one set, and a pin that keeps its rectangles but groups them into other ports also fails. The
obstructions are not judged, since a new layout may route on other layers. The script lists each layer with its
rectangles in both abstracts, and the count and area of those found only in one of them. A statement that the script
does not know, a statement outside its group, a missing semicolon and a missing or unreadable file stop the check with
exit code 2, and both CHECK lines then read ``FAIL error``.

Release 1.1 against itself passes with 398 pins and 488 rectangles and no obstruction difference on its 15 layers.
``make abstract-compare-faults`` writes two bad copies of the reference and requires each to fail with exit code 1,
and a missing abstract to fail with exit code 2:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected
   * - ``tests/cases/view_pin_moved.tcl``
     - rx0_data[0] moved 1 um north along the west edge
     - abstract_pins FAIL, two rectangles
   * - ``tests/cases/abstract_size_changed.tcl``
     - the outline one row (0.27 um) taller
     - abstract_size FAIL
   * - (no file)
     - ``checks/abstract_faults/missing.lef``
     - exit 2, both checks FAIL error

.. code-block:: text

   fault: pin rx0_data[0]: M4 0 235.384 0.084 235.408 is not in the reference
   fault: pin rx0_data[0]: M4 0 234.384 0.084 234.408 of the reference is missing
   CHECK abstract_pins FAIL faults=2 pins=398
   fault: size 220.32 285.390, reference 220.32 285.12
   CHECK abstract_size FAIL faults=1

With ``--outline`` the block may move onto a new outline. The log lists the size of both abstracts and one
``position`` line for each pin, with its side, its layers and the lower left corner of its rectangles in the reference
and in the abstract. The macro's name and origin must be equal (abstract_size). Every pin must be in both with the same
direction, use and shape, the same number of ports and the same layers and rectangle widths and heights. A signal pin
must touch the same single edge of the outline as in the reference, and the pins of each edge, sorted along it, must
come in the reference's order (abstract_pins). Supply pins keep the layers and widths of their straps, whose count is
listed. Every layer whose obstructions cover the whole reference must cover the whole abstract (abstract_obs). A
file that cannot be read stops this mode too, with all three CHECK lines ``FAIL error``.

An abstract written by the layout tool from the final database of layout C1 (``runs/18_release_5_0.rst``, die 207.36 x 270.00 um)
passes against release 4.0:

.. code-block:: text

   size     220.32 285.12 -> 207.36 270 um
   pins     west   92 in order
   pins     east   118 in order
   pins     south  52 in order
   pins     north  134 in order
   pins     398, 483 shapes          reference 398, 488 shapes
   CHECK abstract_size PASS size=207.36,270 reference=220.32,285.12
   CHECK abstract_pins PASS pins=398 shapes=483
   CHECK abstract_obs PASS layers=15

For sl_resync_b8, ``make abstract-compare-faults`` writes six bad copies of the reference with
``tests/cases/abstract_pin_faults.tcl`` and requires each to fail on a new outline with exit code 1, and a missing
abstract to fail with exit code 2:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected
   * - ``other_side``
     - rx0_data[0] moved to the east edge at the same height
     - abstract_pins FAIL
   * - ``swapped``
     - rx0_data[0] and rx0_data[1] exchange places
     - abstract_pins FAIL, west edge out of order
   * - ``other_layer``
     - rx0_data[0] on M6 instead of M4
     - abstract_pins FAIL
   * - ``wider``
     - rx0_data[0] 0.024 um wider along the edge
     - abstract_pins FAIL
   * - ``obs_short``
     - the M4 obstruction cut to the south half
     - abstract_obs FAIL
   * - ``renamed``
     - the macro named sl_resync_other
     - abstract_size FAIL

.. code-block:: text

   expected on other_side: fault: pin rx0_data[0]: on the east edge, reference the west edge
   expected on swapped: fault: west edge: order differs at 2 places, first rx0_data[0] where the reference has rx0_data[1]
   expected on other_layer: fault: pin rx0_data[0]: shapes M6 0.084x0.024, reference M4 0.084x0.024
   expected on wider: fault: pin rx0_data[0]: shapes M4 0.084x0.048, reference M4 0.084x0.024
   expected on obs_short: fault: obstruction on M4 does not cover the block
   expected on renamed: fault: macro sl_resync_other, reference sl_resync

The comparison does not cover the GDS, which ``check-view-gds`` holds to the abstract, or the order of the ports in
the netlist and the timing models. On a new outline it does not judge the pins' spacing or their distance from the
corners, which the floorplan's pin rule sets. An abstract with antenna or property statements, which the flow does not
write, stops the check.

Outline of sl_resync_b8
~~~~~~~~~~~~~~~~~~~~~~~

From release 5.0 the floorplan check (:doc:`floorplan`, section Stages and checks) holds sl_resync_b8 to its own
outline (Architecture, section Release 5.0: area recovery of sl_resync_b8) in place of release 3.0's least core
height and utilization. sl_resync keeps every rule of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Rule
     - Limit
   * - Core
     - 203.040 x 265.680 um in ``core_size`` and in the database, the width a multiple of 0.432 um and the height of
       2.16 um, height over width 1.3 within 0.01
   * - Die
     - the core plus 2.16 um on every side, at most 56,000 um2
   * - Zones
     - west and middle zones 12 um within one site (0.054 um), read from the AGC group, which spans the middle zone;
       the store zone from 26.136 to 160.846 um; the correction and estimator groups and the peer-state macros east
       of it, and every spare in the zone of its group
   * - Long columns ``full``
     - each column of three banks flush with the south and north core edges, its banks at least 2.16 um apart
   * - Long columns ``south``
     - each column flush with the south edge, its banks 2.16 um apart, at least 14 um free at its north end
   * - Short column
     - flush with the south edge, its banks 2.16 um apart, at least 14 um free at its north end
   * - Utilization
     - reported, not judged, since the outline is fixed by the die goal

``make floorplan-check-faults LEVEL=sl_resync_b8`` also makes the placed database 21.6 um wider, core and die, with
``tests/cases/floorplan_wide_outline.tcl``, and requires the check to exit with 1 and fail the aspect:

.. code-block:: text

   expected on a wide outline: FAIL  outline: 224.64 x 265.68 um, height over width 1.183
   expected on a wide outline: FAIL  outline: core 224.640 x 265.680 um, 203.040 x 265.680 um planned
   expected on a wide outline: FAIL  outline: die 228.960 x 270.000 um, 61819 um2

Register clock arrival
~~~~~~~~~~~~~~~~~~~~~~

The top level balanced the FFT and L1 controller clocks to the block's register arrival of release 1.1, which lies
midway between the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pin (:doc:`integration`,
section Clocks). ``scripts/clock_arrival.tcl`` reads both arcs from the rising table at 0 ps input slew, as the
integration trial does, in the models of ``ARRIVAL_VIEWS`` (default ``build/sl_resync/views``) and of
``RELEASE_VIEWS`` (default ``handoff/release_1.1``). It prints the earliest, latest and midway arrival of both
releases and their differences. Only the midway of core_clk in func and scan_clk in shift at the slow and fast corners
is judged. The typical corner and rx0_clk to rx3_clk are listed for information, as are the differences of the
earliest and latest arrival. A model, pin group, arc, table or template that is missing or not understood, a table
that does not start at 0 ps slew and a time unit other than 1 ps or 1 ns stop the check with exit code 2.

Release 1.1 against itself passes with every difference zero:

.. code-block:: text

   mode   corner   pin            min      max   midway    ref_min  ref_max  ref_mid   diff_min diff_max diff_mid  result
   func   slow     core_clk    241.94   288.91   265.43     241.94   288.91   265.43      +0.00    +0.00    +0.00  ok
   shift  slow     scan_clk    461.25   515.94   488.60     461.25   515.94   488.60      +0.00    +0.00    +0.00  ok
   func   fast     core_clk    156.57   189.01   172.79     156.57   189.01   172.79      +0.00    +0.00    +0.00  ok
   shift  fast     scan_clk    286.73   323.70   305.22     286.73   323.70   305.22      +0.00    +0.00    +0.00  ok
   CHECK clock_arrival PASS worst=+0.00ps limit=5.0ps

``make check-clock-arrival-faults`` copies the models of the reference release (release 1.1 when this was written,
release 2.0 from release 3.0 on) with ``tests/cases/clock_arrival_shifted.tcl``, which adds 6 ps to every value of
both clock tree path tables of core_clk in the func model at the slow corner, and requires the check, held to 5 ps, to
fail on that row alone:

.. code-block:: text

   func   slow     core_clk    247.94   294.91   271.43     241.94   288.91   265.43      +6.00    +6.00    +6.00  FAIL
   CHECK clock_arrival FAIL misses=1 worst=+6.00ps limit=5.0ps

The check reads the models only. Whether the models' arcs match the layout is the view timing check's job, and
whether the top level still meets hold with the new arrival is the integration trial's.

Lane read-pointer rule
----------------------

lane_rx's rule on the synchronized read pointer (``read_pointer_steps``, :doc:`units/lane_rx`, Assertions) allows at
most two forward steps per lane clock, because at a core period of 800 ps the read side's reads, 10 cycles apart,
can put two steps between two lane edges. ``make bench-step-fault`` holds the rule to that limit. It patches two
copies of the RTL and runs the skew run (``+test=skew +seed=8``) on each in the four-state simulator at core periods of
800 and 941 ps, where a full buffer of lane 1 drains after the failed alignment:

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - Case
     - Patch
     - Read spacing
     - Required in each run
   * - three steps
     - ``tests/cases/read_three_steps.patch``
     - 4 cycles
     - the rule fails
   * - two steps
     - ``tests/cases/read_two_steps.patch``
     - 6 cycles
     - the rule holds, and at least one double step is seen

A read every 4 cycles (3.2 ns at 800 ps, 3.76 ns at 941 ps) puts three steps into some lane clocks, and a read every
6 cycles (4.8 ns and 5.65 ns) puts two into some and never three. The two-step patch also prints every double step
that the rule's antecedent admits, so that the case is seen to reach the limit. A run that ends without a BENCH line,
a rule that lets three steps pass, and a rule that fails on two or a case that never gives two fail the target. On
commit d303094 it passed in 2 s:

.. code-block:: text

   period   case    rule failures   double steps let pass
   0.800    three   2               0
   0.941    three   1               0
   0.800    two     0               6
   0.941    two     0               6

With the rule of release 2.0 (at most one changed bit per lane clock) the two-step case failed 6 times at 800 ps and
the target stopped, and with the limit raised to three steps the three-step case passed and the target stopped. The
runs use the project's testbench as it is. The target does not cover the lane's write pointer, whose steps are at
least two lane periods apart.

Testbench at both core periods
------------------------------

``make bench-periods`` runs every run of the testbench at CORE_CLK periods of 0.941 ns and 0.800 ns in the
four-state simulator, with the design's assertions: the runs of the design's list and of the sign-off's extra
benches, each once without any ``+period_ns`` that it names (``scripts/bench_runs.py``), and the long run of ``make
bench-long``. Each run gets ``+period_ns`` as its first plusarg, and the random-start entry of the list starts from a
random two-state state, as in ``make bench-random``. Four runs go at a time (``PERIODS_JOBS``), each under a time-out
of 900 s (``PERIODS_TIMEOUT``), with its log and command in ``build/sl_resync/bench_periods``. A run passes when it
prints ``BENCH PASS`` with no ``ERROR`` and no ``BENCH FAIL`` and the simulator exits with 0, and it fails as not
finished when it prints no BENCH line. The target prints one line a run with its wall clock and verdict, and fails
when any run fails:

.. code-block:: text

   test=overflow,seed=10@0.800                                       1.0 s  PASS
   bench-periods: 26 of 26 runs passed

``make bench-periods-fault`` applies ``tests/cases/overflow_fixed_lead.patch``, the overflow run of release 2.0 with
its fixed leads of 30 and 31 frames, to a copy of the testbench (``PERIODS_TB``), and fails unless the target then
fails on that run at 0.800 ns alone, on its deadline:

.. code-block:: text

   test=overflow,seed=10@0.800                                       1.1 s  FAIL, ERROR 26.267 us, cycle 32835: SYNC~ is 1111 at the deadline, simulator exit 0

Running the checks
------------------

Every script runs from the repository root and needs ``FLOW_HOME``. The make targets call them as below, where
``SIMULATE`` stands for the simulator command of ``tools/tools.mk``, in which the scripts replace ``@FILES@`` by their
file list and ``@TOP@`` by their testbench, and ``PNR_RUN`` for its layout tool command. ``TECH.lef`` and
``asap7.lyt`` are the kit's technology LEF and KLayout technology file, and the Python scripts need the KLayout module
(make takes ``PYTHON_EXE``).

.. code-block:: text

   LAYOUT_FILE=build/sl_resync/8_final.def SPEF_FILE=build/sl_resync/8_final.spef openroad -exit scripts/gray_bus.tcl
   LAYOUT_FILE=build/sl_resync/8_final.def SPEF_FILE=build/sl_resync/8_final.spef openroad -exit scripts/clock_tree.tcl
   tclsh scripts/slvt_share.tcl build/sl_resync/8_final.def
   scripts/scan_shift/run.sh build/sl_resync/8_final.v build/sl_resync/checks/scan_shift SIMULATE
   scripts/post_reset_x.sh build/sl_resync/8_final.v build/sl_resync/checks/post_reset_x SIMULATE
   VIEW_MODE=func VIEW_CORNER=slow PNR_RUN scripts/view_timing.tcl
   tclsh scripts/view_timing_compare.tcl build/sl_resync/views/sl_resync_func_slow.lib \
     build/sl_resync/checks/views/flat_func_slow.tsv view_timing_func_slow
   python3 scripts/view_lef.py build/sl_resync/views/sl_resync.lef build/sl_resync/8_final.def TECH.lef
   python3 scripts/view_gds.py build/sl_resync/8_final.gds build/sl_resync/views/sl_resync.lef asap7.lyt
   python3 scripts/abstract_compare.py build/sl_resync/views/sl_resync.lef handoff/release_1.1/sl_resync.lef
   tclsh scripts/clock_arrival.tcl build/sl_resync/views handoff/release_1.1

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``LAYOUT_FILE``
     - ``$RESULTS_DIR/8_final.def``
     - the layout of the timing checks, a DEF or an OpenROAD database
   * - ``SPEF_FILE``
     - none
     - extracted parasitics, read at every corner
   * - ``PARASITICS``
     - ``extract``
     - ``placement`` for placement estimates on a layout without wires
   * - ``CLOCK_TREE_BUILT``
     - 1
     - 0 times the Gray buses with ideal clocks, before a tree exists
   * - ``CHECK_DIR``
     - ``$RESULTS_DIR/checks``
     - where an extraction of the timing checks writes its SPEF
   * - ``SDC_FILE``, ``PNR_THREADS``
     - as ``flow/settings.tcl``
     - constraints and threads of the timing checks
   * - ``OPENROAD_EXE``
     - ``openroad``
     - the program that traces the scan chains
   * - ``VIEW_MODE``, ``VIEW_CORNER``
     - ``func``, ``slow``
     - the model that ``scripts/view_timing.tcl`` measures flat figures for
   * - ``FIGURES_FILE``
     - ``$CHECK_DIR/views/flat_MODE_CORNER.tsv``
     - where ``scripts/view_timing.tcl`` writes them
   * - ``SIM_TIMEOUT``
     - 7200 s (scan shift), 3600 s (post-reset)
     - a simulation that runs longer fails

Reports
-------

Six scripts report on the layout without a limit of their own. They fail when they cannot run.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Script
     - Report
   * - ``make hold-report``
     - ``scripts/hold_cells.tcl``
     - ``reports/8_final_hold_cells.txt``: the hold cells of the final layout (the cells that hold repair, the ECO's
       leftover repair and the pointer-bus delay step put in), in trees from the net that each tree delays. Each tree
       is classed by its endpoints: scan hop (an SI pin), data (a D or macro pin fed from its own domain), macro,
       crossing (fed from another domain) and port (fed from a port). The report gives cells, area and the scene in
       which the tree's endpoints have least hold slack, and lists every tree. ``make signoff`` runs it as step
       hold_cells
   * - ``make drc-coverage``
     - ``scripts/drc_coverage.py``
     - runs the sign-off's drc check again with each seed of ``DRC_SEEDS``, each in ``build/signoff/drc_seedN``, and
       lists the 10 um windows that the whole sign-off run and all draws checked together, and those that none did
       (``reports/drc_coverage.txt``). For a metal-only release it also lists the windows that each changed net's
       wires cross, with those that no run checked. The window of each clip is found from its shapes, which all
       overlap the clip.
       On the F1 run this placed 134 clips on 133 squares, so one clip in about a hundred may be counted a square off
   * - ``make power-breakdown``
     - ``scripts/power_breakdown.py``
     - splits the power that the sign-off's power check measured (``POWER_SIGNOFF``, default ``build/signoff/sl_resync``)
       on the layout that it read (``POWER_DEF``, default ``build/sl_resync/8_final.def``) into
       ``reports/power_breakdown.txt``: the sign-off's power figures beside the instance table's sums, the power by unit
       and by class of layout cell, each macro's pins, the clock trees by clock, and the registers of each block with
       the share of cycles in which they are clocked and toggle. A macro pin's power is its toggle rate times the energy of an edge in the macro's Liberty view.
       Cells that synthesis named by number are counted in the unit of most of their loads, and a flop's clock pin
       power is fitted from the flops' rows, since the instance table does not split it. The script shows the figures
       and the table's sums side by side without judging them. It fails when a figure is missing or when a macro's
       clock pins, single-bit inputs and leakage miss its row by more than 0.1 uW.
       ``make power-breakdown-faults`` makes a table with a torn line and a report without macro_power_mw
       (``tests/cases/power_faults.py``), and fails unless the script refuses both
   * - ``make macro-clock-report``
     - ``scripts/macro_clock.tcl``
     - ``reports/STAGE_macro_clock.txt`` for the stage of ``MACRO_CLOCK_STAGE`` (``5_cts`` by default, ``8_final``
       with its extracted parasitics): for each of the 28 macro clock pins its clock arrival at SS and FF, the mean
       arrival of the registers that launch into the inputs that it captures (the first 41 input pins, traced back),
       the worst hold slack into those inputs at FF and the worst setup slack from the macro's outputs at SS. It stops
       when a macro clock pin has no launching register
   * - ``make leakage``
     - ``scripts/leakage.tcl``
     - ``reports/leakage.txt``: the leakage of the final layout at SS and FF by cell group (sequential, combinational,
       clock, macro), in mW. The sign-off's power check gives it at TT. The macros have a typical view only, so their
       leakage is the same at every corner
   * - ``make timing-800``
     - ``signoff/sl_resync_800ps.toml``, ``scripts/period_timing.tcl``, ``scripts/select_levels.tcl``,
       ``scripts/period_report.py``
     - times a released database (``TIMING_DATABASE``, default ``build/release_2.0/sl_resync``) with CORE_CLK at
       800 ps, the 1.25 GHz grade, and every other limit as released. The sign-off's timing checks run on it
       (``signoff run --only timing``), whose slack check is expected to fail. A session for each mode and corner,
       and for func at 800 and 941 ps, then reads the sign-off's database and parasitics in OpenROAD and lists every
       endpoint's setup and hold slack with its unit and path group, the worst paths of each unit's five worst register
       groups, every port's slack with the parts of the handshake, gain and worst ports' paths, the read path from each
       bank to each of the 128 bits of the store's read register, and the enable of each of the 28 macro clock gates.
       The store's read paths of ``TIMING_REFERENCE`` (default ``build/release_1.1/sl_resync``) are timed the same way
       on parasitics that the sign-off extracts from it, and the bank select's logic levels are counted in the
       synthesized netlists of both. The integration trial runs on the release's views at 941 and 800 ps.
       ``build/timing_800/report.txt`` holds the tables. The target fails when a timing check other than slack fails,
       a session or the trial cannot run, or a table has a line that it cannot read. ``make timing-800-faults`` gives
       the tables a sign-off report with a failed sdc check and a session table with a torn line
       (``tests/cases/period_report_faults.py``), and fails unless both are refused


Steps of make signoff for each level
------------------------------------

``make signoff`` runs ``make signoff-level`` for sl_resync and for sl_resync_b8 side by side, each from an empty build folder,
and ``scripts/signoff_steps.sh`` runs the same steps on both levels except the comparisons with earlier releases.
sl_resync compares its output ports with release 1.1's and release 2.0's RTL (``bench-compare-1.1``,
``bench-compare-2.0`` and their fault cases). sl_resync_b8 compares its output ports with release 3.0's RTL
(``bench-compare-3.0`` and its fault case), proves its store equal to release 3.0's (``formal-store-equal`` and
``formal-store-equal-faults``), compares its abstract with release 5.0's and reports its clock arrival against
release 5.0's views in ``handoff/release_5.0``, and holds its build to ``handoff/sl_resync_b8/manifest.txt``. Both
levels run the estimator's runs at both periods and their fault cases (``bench-estimator`` and
``bench-estimator-fault``). Both levels prove the final netlist equal to the RTL (``equiv-final``). A step
that fails fails the level, unless ``signoff/pending`` lists it.

