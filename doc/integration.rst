Integration notes
=================

``csp_top`` is delivered as a hard block, one for each of the DPU's two host links. It contains
four instances of the bank partition, all placed from one master, and one tracker partition. The
DPU sees only the top's ports, which are given in Interface, and reads the top's hand-off views.
The partitions' own views are delivered as well, for flat timing and for checks across the
hierarchy. Two revisions are delivered. They differ only inside the bank (see Revisions), so the
DPU can change from one to the other without touching its own netlist or floorplan.

The top's layout figures below are those of the routed top csp_top-route-2, which was built on the
partitions csp_bank-eco-2 and csp_tracker-eco-2. The figures at the partitions' own pins come from
their final layouts, csp_bank-eco-3 and csp_tracker-eco-3, and those of revision B's bank from
csp_bank-revb-2. The top's outline will shrink when it is rebuilt to the die-area goal of the
specification (195,000 um2), and its positions, pin file and insertion figures will then be made
again from the new database.

Levels and instances
--------------------

.. csv-table::
   :header: "Instance", "Master", "Orientation", "Lower-left corner, um", "Outline, um"

   "top", "``csp_top``", "", "", "697.248 x 419.040"
   "``u_bank0``", "``csp_bank``", "R0", "262.464, 196.560", "129.600 x 139.320"
   "``u_bank1``", "``csp_bank``", "MY", "566.568, 196.560", "129.600 x 139.320"
   "``u_bank2``", "``csp_bank``", "MX", "262.464, 46.440", "129.600 x 139.320"
   "``u_bank3``", "``csp_bank``", "R180", "566.568, 46.440", "129.600 x 139.320"
   "``u_tracker``", "``csp_tracker``", "R0", "402.912, 196.560", "152.928 x 96.930"

The banks stand in two rows of two, with the tracker between the north pair and the top's centre
region between the south pair. Every bank pin is on the north edge of the master, so the north row
is placed upright and faces the host strip, and the south row is flipped (MX, R180) to face the
engine strip. The east copies are mirrored (MY, R180) so that each bank's control pins stand
beside the tracker or the centre region. All four copies are the same GDS, LEF and Liberty, and
their insertion and timing are identical apart from the wiring that the top adds to each.

Pins
----

.. csv-table::
   :header: "Interface", "Edge", "Layer", "Span along the edge, um"

   "``clk``", "north", "M5", "348.636"
   "host link, ``host_h2d_*`` and ``host_d2h_*``", "north", "M5", "1.4 to 695.9"
   "engine requests, ``eng_req_*``", "south", "M5", "1.4 to 346.3"
   "engine responses, ``eng_rsp_*``", "south", "M5", "350.9 to 695.8"
   "memory write, ``mem_*``", "west", "M4", "1.4 to 335.8"
   "``rst_n``, ``clk_div_phase``, ``scan_en``, ``scan_mode``", "west", "M4", "336.3 to 337.8"
   "scan chains of banks 0 and 2 and of the top", "west", "M4", "338.3 to 362.4"
   "``cfg_rst_n`` and AXI4-Lite, ``cfg_*``", "west", "M4", "362.9 to 417.7"
   "scan chains of banks 1 and 3 and of the tracker", "east", "M4", "49.5 to 332.8"

Every pin of every level, one row for each bit, is listed by side and position in the files below.
Each file is written by ``make pin-order`` (``scripts/pin_order.py``) from the level's final
database, and names its generator and database in its first line. Positions are pin centres in um from
the die's south-west corner, and supply pins are left out. North and south pins are listed from
west to east, east and west pins from south to north.

.. csv-table::
   :header: "File", "Made from", "Pins"

   "``doc/pins/csp_top.csv``", "csp_top-route-2", "3,146"
   "``doc/pins/csp_bank.csv``", "csp_bank-eco-3", "1,165, all on the north edge (M5)"
   "``doc/pins/csp_tracker.csv``", "csp_tracker-eco-3", "2,925, 1,185 on the north edge and 1,740 on the south edge (M3 and M5)"

Revision B adds no port, and its ECO is limited to cells inside the bank. ``scripts/pin_order.py``
on csp_bank-revb-2's database lists the same 1,165 pins at the same places as
``doc/pins/csp_bank.csv``.

Clocks
------

.. csv-table::
   :header: "Clock", "Source", "func", "shift"

   "``clk``", "pin ``clk``", "1,176 ps (850 MHz)", "10,000 ps (100 MHz)"
   "``cfg_clk``", "``clk`` through the clock gate in ``u_clk_div``", "2,352 ps (425 MHz), high for 588 ps", "not created, the gate passes every ``clk`` edge"

``cfg_clk`` is made inside the block by gating ``clk``, and the DPU provides only its phase. The
DPU's clock controller drives ``clk_div_phase`` high in each core cycle that starts a period of the
425 MHz clock that it gives the AXI4-Lite master. A register samples the pin at every ``clk`` edge
(``cfg_phase``), and the gate then passes the ``clk`` edge that ends the following core cycle. That
edge is two core cycles after the start of the marked one, and so again a rising edge of the
master's clock, so the block's ``cfg_clk`` has the master's phase at the boundary. The divider has
no reset. ``clk_div_phase`` must be valid whenever ``clk`` runs, through either reset as well, and
is ignored while ``scan_mode`` is 1, when the gate is held open.

Clock insertion
~~~~~~~~~~~~~~~

The DPU's clock spine balances the block against the host link layer and the packet engines from
the top's Liberty view, whose ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``
give the insertion inside the block at each corner. The specification limits it to 590 ps from
``clk`` to any flop or SRAM clock pin (700 ps in the ``cfg_clk`` domain), with 100 ps of skew
across the block. The figures below are at the slow corner. They come from the latest routed top,
which misses the limits, and they will change when the top is rebuilt and its trunk balanced again.

.. csv-table::
   :header: "Level", "Clock pin", "Insertion from the pin, slow corner", "Run"

   "``csp_top``", "``clk``, north edge, M5, at x = 348.636 um", "845.0 ps to the latest register, 383.5 ps of skew", "csp_top-route-2 with csp_bank-eco-2 and csp_tracker-eco-2 (``make flat-clock``)"
   "", "``cfg_clk`` registers", "509.9 ps, 13.9 ps of skew", "the same"
   "", "partition clock pins", "393.2 to 474.5 ps to the four bank pins, 452.8 ps to the tracker's", "the same"
   "", "in its Liberty view", "448.3 ps earliest, 845.0 ps latest (rising edge, with the SDC's derates)", "``make handoff`` on csp_top-route-2"
   "``csp_bank``", "``clk`` of csp_bank-eco-2", "259.1 to 259.8 ps to its latest register in the four copies", "csp_top-route-2 with csp_bank-eco-2 (``make flat-clock``)"
   "``csp_tracker``", "``clk`` of csp_tracker-eco-2", "204.7 ps to its latest register", "csp_top-route-2 with csp_tracker-eco-2 (``make flat-clock``)"

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Each partition's Liberty view gives the insertion from its ``clk`` pin to its registers and macros
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The figures below are the rising-edge
values with the SDC's derates, from ``make handoff`` on each final layout. The mean arrival is
sign-off's over the port registers (5,691 in the bank, 4,067 in the tracker), which the ports'
budgets count from, and the skew is its clock skew figure, both in the level's full
sign-off run on the same layout.

.. csv-table::
   :header: "Level", "Clock pin", "Liberty, earliest to latest, slow / typical / fast", "Mean arrival, slow / typical / fast", "Skew", "Run"

   "``csp_bank``", "north edge, M5, at x = 54.684 um", "152.4 to 246.4 / 119.8 to 210.8 / 101.5 to 191.3 ps", "225.5 / 173.1 / 144.0 ps", "61.5 ps", "csp_bank-eco-3"
   "``csp_bank``, revision B", "the same", "152.5 to 247.1 / 119.8 to 210.8 / 101.5 to 191.3 ps", "225.6 / 173.1 / 144.1 ps", "62.2 ps", "csp_bank-revb-2"
   "``csp_tracker``", "south edge, M3, at x = 86.085 um", "148.8 to 251.3 / 123.9 to 211.5 / 107.9 to 190.5 ps", "219.8 / 172.0 / 145.5 ps", "74.3 ps", "csp_tracker-eco-3"

Port timing
-----------

Every external delay counts from the mean clock arrival at the block's own registers. The SDC
measures that mean as it is read and names the register nearest it with ``-reference_pin``, so the
delays follow the built tree at every corner. Minimum delays are 0 ps. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

.. csv-table::
   :header: "Interface", "Ports", "Clock", "External delay, in and out", "Left inside the block"

   "host link", "``host_*``", "``clk``", "470 ps", "671 ps"
   "engine port", "``eng_*``", "``clk``", "590 ps", "551 ps"
   "memory write", "``mem_*``", "``clk``", "530 ps", "611 ps"
   "AXI4-Lite", "``cfg_*``", "``cfg_clk``", "1,060 ps", "1,257 ps"
   "phase, resets, scan", "``clk_div_phase``, ``rst_n``, ``scan_*``", "``clk``", "470 ps", "671 ps"

The last column is the period less the external delay and 35 ps of setup uncertainty. In shift the
ports keep their budgets against ``clk``, and the AXI4-Lite ports are timed against ``clk`` as well.

The partitions' pins are timed the same way, from each partition's own mean arrival, with 841 ps
outside every pin. That leaves 300 ps inside the partition beside the 35 ps of uncertainty, and
441 ps for the top between two partitions beside the 100 ps of skew, as the cycle is divided in
Bradawl-CSP specification, Timing budgets between levels. The final partitions csp_bank-eco-3 and
csp_tracker-eco-3 were closed with 776 ps outside every pin and have not yet been judged at 841 ps.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the AXI4-Lite domain. Both are active low and
asserted asynchronously. Inside the top each passes a two-stage synchroniser of ``DFFASRHQNx1``
flops in its own clock domain. The core reset is then registered once more for each of nine
regions (the four banks, the tracker, the host strip, the west column, the engine strip and the
centre region), and each partition receives that register's output as a synchronous reset on its
``rst_n`` pin. In ``scan_mode`` both synchronisers are bypassed and the pins act directly.

.. csv-table::
   :header: "Reset", "Minimum low", "Takes effect", "Leaves reset", "Then"

   "``rst_n``", "16 ``clk`` cycles", "second ``clk`` edge after it falls", "3 or 4 ``clk`` edges after it rises", "128-cycle tag sweep, then ``READY`` and the first host credit, within 140 ``clk`` cycles of the rise"
   "``cfg_rst_n``", "8 ``cfg_clk`` periods (16 ``clk`` cycles)", "second ``cfg_clk`` edge after it falls", "3 or 4 ``cfg_clk`` edges after it rises", "AXI4-Lite transfers accepted"

Every partition's ``rst_n`` pin is driven by its own region register, and the nine region registers
load the core synchroniser's output at the same ``clk`` edge. The four banks therefore enter and
leave reset in the same cycle. The tracker registers its ``rst_n`` once more and resets all its
state from that register, so it enters and leaves reset one ``clk`` edge after the banks. No order
among the partitions needs to be kept. The pin is a synchronous input, timed against the partition's
``clk`` pin. Its Liberty checks ask for the following at the pin, from ``make handoff`` on the final
layouts (rising ``rst_n``).

.. csv-table::
   :header: "Level", "``rst_n`` pin", "Setup, slow / fast", "Hold, slow / fast", "Run"

   "``csp_bank``", "north edge, M5, at x = 123.996 um", "83.0 / -6.5 ps", "82.9 / 94.0 ps", "csp_bank-eco-3"
   "``csp_bank``, revision B", "the same", "90.1 / -3.3 ps", "83.1 / 93.1 ps", "csp_bank-revb-2"
   "``csp_tracker``", "south edge, M3, at x = 125.829 um", "-30.7 / -46.4 ps", "61.3 / 64.8 ps", "csp_tracker-eco-3"

The hold figures are large because the reset reaches registers that the partition's own tree clocks
up to about 250 ps after its ``clk`` pin.

``clk`` must run and ``clk_div_phase`` must be valid during either reset. The two resets may be
asserted and released in any order. The DPU resets its host link layer and memory write fabric with
``rst_n``, and its AXI4-Lite master with ``cfg_rst_n``. At power-up the DPU starts ``clk`` with
``clk_div_phase`` running, holds both resets low for at least 16 ``clk`` cycles and releases them.
The block needs no other sequence. What each reset alone does and the cycle-exact rules are in
Interface, Resets.

Host link
---------

The DPU's host link layer must keep the rules in Interface, Host obligations, and some of them
order the host's own messages for one line, so they bind the host's home agent as well as its link
layer. For the link layer itself this means the following.

* Credit counters for the three inbound channels start at zero with ``rst_n``. The block returns
  its initial credits (Interface, Credits) only after its tag sweep, one pulse a cycle, so the link
  layer sends nothing until then.
* The host returns its own initial credits for the three outbound channels only after it has seen
  the block's first credit pulse after ``rst_n``. The block counts at most 63 credits a channel,
  and any count from 1 to 63 is enough for progress.
* A stash's request and data flits are sent in the same cycle, each against its own credit.
* A fill is never held back waiting for a response from the block, and neither a fill nor a GO
  waits behind a request flit that waits for a credit. A snoop of a line never passes a GO for that
  line.

Scan
----

``scan_en`` selects shift, and ``scan_mode`` is held at 1 through a scan test and at 0 in
functional mode. In ``scan_mode`` the reset pins act directly and every clock gate is open, and
``cfg_clk`` follows ``clk``. The 48 chains are ``scan_in[47:0]`` and ``scan_out[47:0]``, with bits
[8b+7:8b] for bank b, [39:32] for the tracker and [47:40] for the top's own flops. Chain lengths on
the routed levels are 789 to 790 flops in each bank (csp_bank-route-5), 590 to 591 in the tracker
(csp_tracker-route-5) and 1,663 to 1,664 in the top (csp_top-route-2), all shifted by
``make scan-shift-LEVEL``.

The constraints time ``scan_en`` and ``scan_mode`` as multicycle paths of 8 core cycles, so the
tester must change them at least 8 core cycles (9.408 ns) before the next clock edge. At the
100 MHz shift rate one shift period covers that, and the shift simulation checks it on every level.

Power
-----

The block has one supply, ``VDD``, with ``VSS``. The top's M8 and M9 mesh is fed from power bumps
on M9. For the IR-drop analysis the bumps are modelled on a 50 um grid centred on the die, with as
many columns and rows as fit with every pad inside the die, and with ``VDD`` where column plus row is
even and ``VSS`` where it is odd, counted from the south-west bump. On the 569.70 x 341.82 um row
floorplan this is 11 columns from x = 34.85 um and 7 rows from y = 20.91 um, 39 bumps on ``VDD``
and 38 on ``VSS``. Each bump stands on a 20 um square pad, which meets every M9 strap of its net
lying wholly under it. A bump at this pitch is about 25 um across, and its pad is taken a little
smaller than the bump.

Sign-off sees a pad as points along those straps, one strap width apart, which ``make bumps``
(``scripts/bumps.py``) writes into ``signoff/csp_top.bumps.toml`` from any database of the top that
holds its grid (``BUMPS_ODB``, the final database by default). The M9 straps depend only on the die
and the grid settings, since no signal is routed above M7, so the file must be written again when
either changes. The file in the repository holds 1,755 points on ``VDD`` and 1,664 on ``VSS``, from
the placed row floorplan with the grid of csp_top-ir-2. With one point on the nearest strap for each
bump, the model drew a bump's whole current through one square of M9. On the grid of csp_top-route-1
the worst bank read 10.5% that way and 6.8% with the pads (csp_top-ir-1).

On the placed row floorplan, in the project's own analysis at sign-off's resistances, the present
grid reads 0.68 to 1.16% at the bank pin nodes, 1.29% at worst over the top's cells and 0.48% at
the tracker (csp_top-ir-2). Sign-off's ir on csp_top-route-2, whose grid left rails without M5 vias,
read 16.7% on ``VDD`` and 28.5% on ``VSS``. The pitch and the pad are planned values until the
package is chosen. The specification's 3% of the supply is shared as 2% in the top and 1% in each
partition, counted from the bumps, so the chip's drop above the bumps is outside it.

Revisions
---------

The base revision declines a stash only when both ways of its set are dirty. Revision B also
declines a stash that misses when its chosen victim way holds a valid line and an engine read of
the same set is waiting in the bank's request queue. Both revisions are delivered because the extra
declines await approval for the DPU's driver software. The specification allows the change as an ECO
on the routed bank of at most 200 cells added or moved (Bradawl-CSP specification, Revision B). On
the final base bank csp_bank-eco-3 it is 167 gates and no flop, and 172 cells are added or moved in
all (csp_bank-revb-2).

.. csv-table::
   :header: "Level", "Base", "Revision B"

   "``csp_bank``", "``build/csp_bank``", "the ECO'd layout in ``build/csp_bank-revb``, with a new netlist, GDS, SPEF and Liberty, and the same pins and outline"
   "``csp_tracker``", "``build/csp_tracker``", "the same database and views"
   "``csp_top``", "``build/csp_top``", "``build/csp_top-revb``, with the top's own cells, placement and clock tree frozen, the bank's new GDS merged and its Liberty read"

At the ports revision B differs only in which stashes are declined (a ``host_d2h_rsp`` decline in
place of an accept), and in the memory writes that follow each decline. Every port, clock and reset
is the same in both. At the bank's pins the layout changes only timing. The latest clock insertion
in the slow view rises by 0.8 ps, the mean arrival at the port registers by 0.1 ps, and the setup
that ``rst_n`` asks at the slow corner by 7.1 ps (Partition clock pins and Resets above).

Hand-off views
--------------

``make handoff`` writes every view of each revision and level into ``build/handoff/REVISION/LEVEL``.
``HANDOFF_REVISIONS`` (``base revb``) and ``HANDOFF_LEVELS`` (all three) choose what is made, and
the top of a revision is made after its partitions, whose Liberty it reads. The target stops with a
message when a level's final database, GDS or SPEF is missing, or when the GDS or SPEF is older than
the database. The top's GDS must also be newer than its partitions' GDS of the same revision, which
it contains.

.. csv-table::
   :header: "File", "Contents", "Made by"

   "``LEVEL.gds``", "layout, with the partitions' layouts merged into the top's", "the flow's final step, copied"
   "``LEVEL.lef``", "abstract with pins, obstructions and supply pins", "the flow's views step"
   "``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``", "timing model, one corner a file", "the flow's views step, one session a corner"
   "``LEVEL.v``, ``LEVEL.pg.v``", "routed netlist with scan, without and with supply pins", "written from the final database"
   "``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``", "extracted parasitics", "one extraction a corner"
   "``LEVEL_func.sdc``, ``LEVEL_shift.sdc``", "constraints of each mode, as sign-off reads them", "the level's SDC read on the final database with every corner's parasitics"
   "``MANIFEST.csv``", "size and SHA-256 of every view", "``scripts/handoff.py``"

Times are in ps and capacitances in fF, as in the ASAP7 Liberty. The platform's extraction rules
hold one model, so the three SPEF files of a level are the same. Each Liberty view is written in a
session with only its own corner loaded, because with several corners loaded the fast view gets the
slow corner's clock-to-output.

The partitions' views are written from constraints without the input driving cell, since
``write_timing_model`` would count it into every arc. The top's SDC still sets it on every input,
``clk`` included, so until that SDC takes the same exception the top's Liberty counts a
``BUFx4_ASAP7_75t_R`` drive into its arcs (about 25 ps on ``clk``).

In shift, ``scan_mode`` holds the test enable of every clock gate at 1, and OpenSTA then passes no
rising edge through an ``ICGx*`` cell, so a timer that reads the shift SDC as it stands leaves the
gated registers untimed. Sign-off times them.

The target only reads the source build folder. It writes the views, the flow's logs and its reports
under ``build/handoff``, because the base levels' build folders are shared by other runs. The base
views of every level have been made, each from copies of its routed database, and timed alone with
OpenSTA in a session of their own, the top on its partitions' hand-off Liberty. The netlists equal
the flow's final netlists and the SPEF the flow's extraction, which for the partitions is also
sign-off's. The partitions' Liberty and LEF equal those of the flow's views step.

The partitions' views were made again from their final layouts, and revision B's bank from its ECO
(``make handoff-base-csp_bank handoff-base-csp_tracker handoff-revb-csp_bank``, THREADS=2, 17 min in
all). Every view was written and listed in its ``MANIFEST.csv``. Each GDS, Liberty, LEF and netlist
equals the flow's own, and each SPEF equals the flow's extraction apart from its date line.

.. csv-table::
   :header: "Revision and level", "Database", "Folder size", "Largest view"

   "base ``csp_bank``", "csp_bank-eco-3", "286 MB", "SPEF, 76.9 MB a corner"
   "base ``csp_tracker``", "csp_tracker-eco-3", "349 MB", "SPEF, 92.6 MB a corner"
   "revision B ``csp_bank``", "csp_bank-revb-2", "288 MB", "SPEF, 77.6 MB a corner"

The timing in the table below was read on the earlier partitions and was not repeated on the final
layouts. Its figures are estimates, because the SRAM macros have a typical Liberty view only, which
is read at every corner.

.. csv-table::
   :header: "Level", "Database", "Time", "func setup, slow", "func hold, fast", "Sign-off, setup and hold"

   "``csp_tracker``", "csp_tracker-eco-2", "5 min", "+26.8 ps", "+6.8 ps", "+26.3 ps, +6.8 ps"
   "``csp_bank``", "csp_bank-eco-2", "4 min", "-255.8 ps", "+9.8 ps", "-255.8 ps, +9.8 ps"
   "``csp_top``", "csp_top-route-2", "12 min", "-626.9 ps", "-232.1 ps", "-626.9 ps, -232.1 ps"

The setup figures differ by the choice of reference register, which the handed-off SDC makes once
for all three corners and sign-off once for each. In shift the tracker read 43.3 ps of hold against
sign-off's 23.8 ps, for the reason above. ``make final-csp_top-revb`` makes ``build/csp_top-revb``
from the base top's final database and revision B's bank, and until both exist ``make handoff``
stops at revision B's top.
