Verification
============

The specification and the bit-exact reference model came before the RTL. The model
(``model/projector_model.py``) writes the cases in ``tests/cases``, and each level has a self-checking
testbench, written from the specification by engineers who did not write that level's RTL. Both benches
run under ``signoff run --only lock,design,bench,coverage,mutants``, which CI calls on every landing.

Benches
-------

=============  ====  ========================================================================================
Bench          Runs  What the runs cover
=============  ====  ========================================================================================
``lane_tb``    12    the ten lane cases (basic, R4, R5, saturation, clipping, skip markers, reciprocal rounding
                     edges, a saturating word in every bank, window edges, empty and partial passes), a core
                     reset in mid-pass and during a drain, and a configuration write in the first cycle after
                     reset; every drain beat, status and commit order against the model, credit and drain rules
                     at all times
``projector``  12    the workload (a steady helical sequence of eight passes over two tiles, with the pass time
``_tb``              of every pass and ``FIGURE pass_cycles``), the
                     R1, R2 and R3 cases in one run, passes that start on a skipped group 0, bad and unknown
                     packets with register traffic and the geometry case, geometry records of every view each
                     followed at once by a packet naming another view, random back-pressure, each reset alone
                     and both together in mid-traffic at their minimum length, a reset sweep over every cycle
                     of a register-read crossing, ``m_axis_tready`` held low across a core reset, noc resets
                     during a drain and with a trailer of each lane held on ``m_axis``, each followed by a
                     STATUS read, and passes that end while the last trailer of the pass before them is held
                     on ``m_axis``. Every header carries random values
                     in its ignored bits, and a write that changes nothing follows each geometry record of
                     the cases that is not followed by a pass command
=============  ====  ========================================================================================

Results of ``signoff run --only lock,design,bench,coverage,mutants`` at the commit that made the workload
sustained (the lane's from the same RTL and bench):

.. csv-table::
   :header: Level, Bench, "Mutants (all, control)", "Coverage (lines, branches)", Figures

   lane, 12 of 12 pass, "29 of 30, 18 of 20", "99.5%, 98.7%", "bench_cycles 8,395"
   projector, 12 of 12 pass, "30 of 30, 20 of 20", "99.3%, 98.3%", "pass_cycles 8,223 at Z = 2"

With two jobs, the projector's function checks took 17 min 17 s, against 16 min 42 s with the three-pass
workload. The bench's twelve runs then took 32.9 s of simulation together, of which the workload took
3.5 s. CI runs these checks with four jobs beside the lane's and the lane's placement.

Sustained workload
------------------

The workload is a steady helical sequence of passes. Each tile of the region steps up the axis two
planes a pass, retiring the two planes that it leaves while the next two load into the freed slots, and
the last pass on a tile retires all 16 planes while the next tile's slab loads. Every pass has its own
four views, placed along a helix of 24 planes a turn around the slab that it reads, so the view angles
advance 30 degrees a pass. Each pass's geometry and command are sent ahead of the loads that the pass
before it frees, so a pass always waits with its geometry in place and the stream never stalls the
passes. Two cases hold this sequence (``doc/cases.rst``):

=================  ======  =====  ================================================  ====================
Case               Passes  Tiles  Run                                               Gives
=================  ======  =====  ================================================  ====================
``top_workload``   8       2      ``+test=workload +case=workload``, first run of   ``FIGURE pass_cycles``
                                  the bench, in CI and in every sign-off run        (bench_pass_cycles)
``top_sustained``  36      6      ``make sustained`` on RTL, and sign-off's power   activity for power
                                  check on the final netlist (``[power]`` in
                                  ``signoff/projector.toml``)
=================  ======  =====  ================================================  ====================

The bench reads the pass time of every pass while the stream runs. When the four windows of a pass have
left, it puts three register reads at the head of the stream (PASS_COUNT, PASS_CYCLES and PASS_COUNT
again). The next pass cannot end within the 8,000 cycles that follow, so both counts must name the pass
just drained, and the bench fails otherwise. The last pass is read after the final wait for quiet. The
bench prints a ``PASS_TIME`` line for each pass with the time at which its windows were done, and the
spread of the pass time and of the pass period over the second half of the run. ``FIGURE
steady_from_ns`` and ``FIGURE steady_to_ns`` mark the end of the first pass's windows and of the last
pass's, and the power check counts activity between them, so that the first slab load is left out.

The pass time is the same in every pass of both cases, so it settles from the first pass. Every plane is
loaded before its group is read, so no pass stalls, and the figure is the 8,192 read cycles plus the
pipeline fill. The pass period, from one pass's last window to the next one's, adds the drain of four
windows at ``clk_noc`` and the start of the next pass.

=================  ================  ====================  ==================================
Run                PASS_CYCLES       Pass period (ns)      Source
=================  ================  ====================  ==================================
``top_workload``   8,223 (passes     10,816.2 to 10,817.5  ``signoff run --only bench``,
                   1 to 8)           (passes 2 to 8)       workload run
``top_sustained``  8,223 (passes     10,816.2 to 10,817.5  ``make sustained``
                   1 to 36)          (passes 2 to 36)
=================  ================  ====================  ==================================

The switching activity was measured on RTL with ``make sustained-activity``, which builds the bench with
Verilator's toggle counters, runs the sustained case once to find the pass ends, then runs it again up
to every fourth pass end and sums the toggles of every bit under ``dut``. The rate settles within the
first pass after the slab load. Later it moves by up to 2.5% from tile to tile, with the data and the
views, and shows no drift.

================  =============  ==================================
Passes            Toggles a ns   Against the mean of passes 18 to 33
================  =============  ==================================
2 to 5            11,870.0       +1.94%
6 to 9            11,720.7       +0.66%
10 to 13          11,723.8       +0.68%
14 to 17          11,355.1       -2.49%
18 to 21          11,613.5       -0.27%
22 to 25          11,679.0       +0.30%
26 to 29          11,703.1       +0.50%
30 to 33          11,582.1       -0.54%
================  =============  ==================================

``make sustained`` builds the bench with Verilator from the files in ``designs/projector.json``, the
project's own clock-gate model and a run-time copy of the kit's slab macro model that writes whole words,
as the four-state check does. It took 265 s, 4 min of them for the build, and passes. A copy of the
sustained case with one bit of one expected window word changed makes it fail, and the toggle counter
fails when it finds no counters under the scope that it is given.

The eight passes in CI are enough for the pass time, but their activity stands for only two tiles
(passes 2 to 8 run about 1% above the mean of the later passes), so power reads the 36-pass case, which
averages six tiles. On RTL the sustained case runs 397 us of simulated time in 16 s. Its run on the
final netlist in the power check has not been made yet, because no routed top was built with this
change, so the power and drop figures in the README still come from the earlier three-pass workload.

Skipped start and drain order
-----------------------------

Two runs hold the projector to the start rule of a pass whose group 0 is skipped (interface specification,
Slab buffer and passes) and to the lane order of the windows when a pass ends while the last trailer of the
pass before it waits on ``m_axis`` (Output packets). Each waits with a time limit, so a projector that
stops for good fails the run with the step at which it stopped.

==================  =====================================================================================
Run                 What it checks
==================  =====================================================================================
``skip_start``      The ``top_skip_start`` case (Test cases), whose three passes skip groups 0 and 1. The
                    first and third passes find planes B+4 to B+15 loaded, and the bench holds back their
                    planes B to B+3 until STATUS, read 4.53 us after the command (the limiter's 3,530
                    cycles and 1 us), gives exactly 0x0000_0006. The second pass holds a write of
                    GEOMETRY_0 field 6 behind its command, and the reply to the ID read that follows the
                    write must arrive within 4.53 us of the pass's planes B and B+1. Every window and reply
                    is compared with the model, in which the write reaches the third pass alone.
``drain_overlap``   Six rounds of two empty passes sent back to back. In each round ``m_axis_tready`` is
                    held low for 2 us once 490 to 495 data beats (one more each round) of the first pass's
                    lane 3 window have moved, and a third pass follows. The rest of the held window and the
                    windows of the next two passes must then arrive in lane order 0 to 3, complete and equal
                    to the expected empty windows, within 20 us.
==================  =====================================================================================

The second pass of a round ends while the trailer waits only when the last data beats exactly fill the output
buffer and FIFO behind the beats that the ``clk_noc`` side holds. In this RTL that is the stop after 494
beats, and the other rounds cover an output path one to four beats deeper or one beat shallower.

At this commit, ``signoff run signoff/projector.toml --only lock,design,bench`` passes with 2 of 2 lock,
14 of 14 design and 16 of 16 bench items. In two such runs on a shared machine the twelve runs took 18.8 s
and 23.6 s of processor time together, of which ``skip_start`` took 1.0 s and 1.2 s and ``drain_overlap``
1.4 s and 1.3 s.

Mutants that survive
--------------------

The lane's draw leaves three survivors. For each, a lane-level test within the lane's port rules
(interface specification, section Lane partition) was looked for, and none exists. Every difference that
the mutant makes needs an input that those rules exclude, so each stays listed. This rests on the RTL
and the rules, not on a proof.

====  =======  =================================================  =========================================
No.   Draw     Mutant                                             Input that it needs
====  =======  =================================================  =========================================
21    all      reset of bank 6's ``overflow`` lost                a ``core_rst_n`` pulse of one cycle
                                                                  during a saturating write
91    control  reset of bank 6's ``read_drain`` lost              none changes an output
100   control  ``~drain`` stuck at 1 in bank 5's ``read_update``  a pass that starts before ``drn_idle``
====  =======  =================================================  =========================================

* Mutant 21. The flag is loaded every cycle with ``write_update & carry``, and ``write_update`` is reset,
  so without its own reset the flag is 0 from the second cycle of a reset. ``sts_overflow`` is held at 0
  through the whole reset, so it would show the flag only after a reset of one cycle. The lane's
  ``core_rst_n`` is the top's synchronized core reset and stays low for many cycles (interface
  specification, Resets).
* Mutant 91. ``read_drain`` is loaded every cycle with ``drain & ~clear``, and a reset puts the drain
  sequencer into its clear, which raises ``clear`` from the second reset cycle. Without its reset,
  ``read_drain`` can be 1 only in the first reset cycle. That adds one bank read, whose data nothing
  takes because ``drn_data`` loads only on a drain beat, and after a one-cycle reset also one zero
  write, which the 128-cycle clear after every reset repeats.
* Mutant 100. ``read_update`` differs only in a cycle with both a window update and a drain access to
  bank 5. Updates come from the columns of a pass, and drain accesses only after ``drn_start``, which
  follows the commit of the ``vox_end`` cycle. A pass may start only while ``drn_idle`` is high, and a
  voxel cycle comes only between ``vox_start`` and ``vox_end``, so an update never meets a drain. The
  reference model rejects both inputs.

An earlier draw also left a plane-limit compare bit of the second voxel, which is always 1 because
``vox_plane`` is the first plane of a group, a multiple of Z. The current draw does not hold it, and no
lane test could reach it either.

Own checks
----------

.. csv-table::
   :header: Script, What it checks, Result

   ``scripts/slab_latency.py``, "slab read (E0) to each lane's input register (E6), in cycles", 6 at every lane
   ``scripts/x_check.sh``, "four-state run of each level: no control output unknown after reset, and no unknown word in the first window (R7)", passes
   ``scripts/slvt_share.py``, "share of SLVT cells in a netlist, limit 28%", "lane 10.5%, projector 20.5%, first synthesis"
   ``scripts/check_floorplan.py``, "utilization, pin sides, macro orientation, layers, keep-out and scan chains on a placed database", lane passes
   ``scripts/check_withdrawn.py``, no withdrawn memory shape in a netlist or database, lane passes
   ``make model``, the slot protocol and bank models in Murphi, both pass
   ``scripts/stage_slack.sh``, "worst setup slack at SS of the endpoints at each slab read edge, E0 to E6, on a routed top", "not run on the top yet; finds every stage on a small stand-in"
   ``scripts/macro_figures.py``, "slab buffer area and power before and after the rebank, from the macro views", "11,172 and 11,236 um2, 11.3 and 45.1 mW (estimates)"

Not done yet
------------

Gate-level simulation, equivalence, the scan shift simulation through every chain, flat timing across
the hierarchy and every layout check wait for the routed levels. The top bench cannot see inside the
design, so "no FIFO written while full" rests on assertions in the RTL, which the bench runs trip if they
fire. Sign-off's power check has not yet run the sustained case on a final netlist (see Sustained
workload).

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` shifts a pseudo-random pattern through every scan chain of a stitched level in a
gate-level simulation and compares each scan output with its scan input. You give it the level and its
database or netlist. For the top you also give the lane's, because the lanes are simulated from their own
netlist inside the top, so the chains 8 to 23 are checked from the top's pins through each lane::

   scripts/scan_shift.sh lane build/lane/final.odb
   scripts/scan_shift.sh --lane build/lane/final.odb projector build/projector/final.odb

A database is written out as Verilog by OpenROAD first. The kit has no Verilog models of its cells, so
``scripts/scan/cell_models.py`` generates them at run time from the Liberty functions of the kit's typical
libraries (LVT, RVT and SLVT). Flip-flops and latches follow their ``ff`` and ``latch`` groups. The clock
gate's Liberty view is a state table, so it is modelled from its class (``latch_posedge_precontrol``) as a
latch that is open while the clock is low and takes the enable or the test enable. The slab macros and
window banks have no function in Liberty and become black boxes with their outputs tied low. They are on no
chain.

``scripts/scan/chains.py`` then traces the chains through the netlist. It follows each ``scan_in`` bit through
buffers and inverters to a scan flip-flop's scan input, from that flip-flop's output to the next one, and on
to a ``scan_out`` bit, which must have the same index. The trace gives each chain's length and polarity. It
counts the inversion of every flip-flop (the scan flip-flop has only a QN output) and of every inverter, and
takes the flip-flop's scan input and polarity from its ``next_state`` function. It also checks that every
flip-flop's scan enable and every clock gate's test enable come from ``scan_en`` without inversion, that the
flip-flops of a chain share one clock, and that no scan flip-flop is left off the chains.

The simulation (Verilator) runs the level as the shift constraints set it up. ``scan_en`` is held at 1 by
their case analysis, each clock runs at its 10 ns period from its own port, and all chains shift on the same
edges. The resets are held inactive and every other input is random in every cycle. The pattern runs for
three times the longest chain plus 16 cycles, so that at least twice the longest chain's length of bits
leaves every chain. A chain passes when each of those bits equals the bit shifted in its traced length
earlier, inverted where the trace says so. A failing chain is reported with the shift and polarity that it
shows instead, or as stuck.

.. csv-table::
   :header: Level, Netlist, Chains, Flip-flops a chain, Result

   lane, "placed database of an earlier lane", 4, "992 to 993 (3,971)", "pass, all non-inverting"
   projector, "provisional placed netlist, lanes as above", 24, "805 to 1,351 (25,078)", "pass, all non-inverting"
   lane, "routed database (Lane, first route to GDS)", 4, "1,198 each (4,792)", "pass, 249 s"
   projector, "clock tree database, with the routed lane", 24, "802 to 1,198 (27,408)", "pass, 749 s"
   projector, "routed database (Projector, third route), with the routed lane", 24, "806 to 1,198 (27,334)", "pass, 264 s"
   projector, "timing ECO database (Projector, timing ECO on the ninth route), with the lane's ECO database", 24, "810 to 1,198 (27,343)", "pass, 568 s"

A copy of the lane netlist with one scan input tied low (flip-flop 795 of chain 0) fails as it should. The
trace stops after 794 flip-flops and the simulation sees chain 0 stuck at 0.

Most of the run time is Verilator's build, about 4 minutes for a lane and 15 minutes for the top with its
lanes on three threads. The shift itself takes seconds. The simulation has no delays and two states, so
it checks the chains' connections, order and polarity, while flat timing in the shift mode checks their
timing.

Flat timing
-----------

``scripts/flat_timing.sh`` times the top with its four lanes flat in OpenSTA. It links the top's netlist with
the lane's netlist, so that each lane instance is the lane module, and reads one corner's Liberty of the kit
with the slab macro's and the banks' views. The mode's top constraints are read as after the clock tree,
with the lane's own cell derates added, and the clocks are propagated. The top's SPEF is read for the top
and the lane's SPEF for each lane instance (``read_spef -path``). Each corner and mode is timed in a session
of its own, by default SS and FF in ``func`` and ``shift``::

   scripts/flat_timing.sh --top-spef build/projector/views/projector.spef \
     --lane-spef build/lane/views/lane.spef build/projector/final.odb build/lane/final.odb

Each session prints one line with the worst setup and hold slack, their totals, the worst slack of the paths
through the lanes' inputs and through their outputs, and the annotation count. Its report holds the read
messages, the worst paths through the lanes' inputs and outputs and the worst path of each group, each
under a heading of its own.

The script judges the slack. It passes only when every endpoint meets setup and hold (slack at least
0 ps) at SS and FF in ``func`` and ``shift``, with the clocks propagated and parasitics on every net. It
fails with a miss, and it fails when a session cannot be judged: a missing file, an error or an
unexpected message in a read step, a cell without a model, a lane not linked, any net without
parasitics or any warning from ``read_spef`` (``--unannotated-max``, 0 by default), no constrained path,
a session that runs past ``--timeout`` (3,600 s), a line in a session's log that the script does not
read, or a report heading without a path. A run that meets every check but leaves out a corner, a mode,
the parasitics or the trees ends INCOMPLETE (exit 3), which is not a pass. ``--judge-only`` judges the
logs and reports of an earlier run again. Driver pins on no net are counted apart:
the clock trees' dummy loads (``clkload*``) leave their outputs open, so no extractor writes a net for
them, and each lane holds 245 of them. They are printed on the session's line. The first run that
judged slack, and the bad inputs that it failed on, are recorded in Flat timing, first judged run.

Routed databases do not exist yet, so the mechanics were tested on the placed netlists. ``--no-parasitics``
times without wires and ``--ideal-clocks`` keeps the clocks ideal for a netlist without a tree. Both are
printed on every line that they affect. The SPEF reading was tested with placement estimates that OpenROAD
wrote as SPEF, which annotated every one of 247,196 nets. A top SPEF written for the wrong design failed on
209,782 ``read_spef`` warnings. The figures below come from placed netlists and are not timing results.

On the routed top of the first route, the script counted 1,592 unannotated drivers in every session and
failed. Read flat with the placed top and four routed lanes, 980 of those are the lanes' dummy loads
(245 a lane, as many as the lane's tree builder reports inserting), and the rest are probably the top
tree's own, which has not been checked. With those counted apart, that read annotated every net and
failed again on one lane net taken out of the lane's SPEF, and on the lane's pre-ECO SPEF (8 warnings).

.. csv-table::
   :header: Corner, Mode, "Setup WNS (ps)", "Hold WNS (ps)", "Across lanes, setup in and out (ps)", "Across lanes, hold in and out (ps)"

   SS, func, -175.1, -11.3, "780.1, 650.0", "24.0, 68.0"
   SS, shift, 867.6, -7.4, "6,886.3, 9,696.7", "24.0, 68.0"
   FF, func, 194.6, -18.1, "825.0, 762.7", "8.5, 30.4"
   FF, shift, 930.0, -17.7, "6,925.0, 9,823.1", "8.5, 30.8"

These four sessions ran without parasitics and with ideal clocks, in 147 s together on two threads.

The first flat run on built trees read the top's clock tree database (Projector, first clock tree) with
parasitics that OpenROAD estimated from its placement and wrote as SPEF, and the routed lane's extracted
SPEF for each lane. The estimate leaves 1,635 of 255,063 nets without parasitics (nets that the
estimate does not write), so the run was made with ``--unannotated-max 2000``. The top is not routed, so
these figures are estimates of a top that still misses timing, and they are listed open.

.. csv-table::
   :header: Corner, Mode, "Setup WNS (ps)", "Setup TNS (ns)", "Hold WNS (ps)", "Hold TNS (ns)"

   SS, func, -430.7, -37.4, -176.5, -13.6
   SS, shift, +650.7, 0, -120.8, -3.0
   FF, func, -169.0, -0.7, -230.8, -89.0
   FF, shift, +773.3, 0, -184.2, -13.9

Hold is far worse flat than the top's own repair saw against the lane views (met with its 10 ps
margin). The paths out of the lanes miss hold by up to 105.7 ps at SS (lane 3's ``drn_idle`` into the
pass control, 68.7 ps at FF), which fits the top's registers being clocked about 400 ps after the lanes'
clock pins. The report holds only the paths across a lane boundary, and the worst hold paths inside the
top have not been examined.
One SPEF is read for both corners, as the flow writes one. A session of the placed top with parasitics and
propagated clocks took 2 to 9 minutes.

The routed top of the third route (Projector, third route), read with its own extracted SPEF and the
ECO'd lane's SPEF for each lane, annotated all 249,010 nets; 1,505 driver pins on no net were counted
apart. The four sessions took 270 s together. Flat setup and hold agree with sign-off's timing of the top
against the lane views to within 1.5 ps in each session, and the paths across a lane boundary miss hold
only on the way out of the lanes.

.. csv-table::
   :header: Corner, Mode, "Setup WNS (ps)", "Setup TNS (ns)", "Hold WNS (ps)", "Hold TNS (ns)", "Across lanes, hold in and out (ps)"

   SS, func, -57.3, -0.865, -11.8, -0.251, "94.3, -11.8"
   SS, shift, +782.1, 0, -11.8, -0.012, "94.3, -11.8"
   FF, func, +319.0, 0, -27.5, -6.304, "8.9, -17.0"
   FF, shift, +857.5, 0, -26.0, -0.171, "8.9, -13.6"

Every one of those four sessions has a hold miss, so the present script would fail that run. It has
not been run on it, because that database is not built on this branch.

Pin orders
----------

``scripts/pin_order.py`` reads a level's database and holds every signal pin to the ``[[pins]]`` rules
and keep-outs of the level's ``floorplan.toml``: one shape each, on exactly one die edge, on a listed
layer, inside the rule's span, and clear of every keep-out along its edge. At the top these rules put
``s_axis_*`` on the west edge, ``m_axis_*`` on the east edge between 40 and 150 um, south of the
keep-out, and clocks, resets and scan on the south edge. When every pin passes, the script writes the
level's pin order page (Lane pin order, Projector pin order), else it writes nothing and fails::

   make pin-orders
   make lane-pin-order PIN_ORDER_DB_lane=build/lane/final.odb

It was seen to fail on three bad inputs.

.. csv-table::
   :header: Input, What the script printed

   "lane floorplan checked against a rule that puts every pin on the south edge (``tests/cases/pin_order_lane_south.toml``)", "266 of 266 signal pins break the rules"
   "lane floorplan with ``vox_valid`` moved to the east edge", "``vox_valid is on the east edge, not the north edge``"
   "top floorplan with ``m_axis_tdata[127]`` moved to y = 220 um", "``lies outside 40.0 to 150.0 um`` and ``lies beside the keep-out at 419.6, 198.7 to 469.6, 238.7 um``"

The lane page was written from the lane's floorplan database of a build at commit 1d90b41, and the
projector page from the top's floorplan database of a build at commit 6ea4c41, with lane views from
that lane's placed database. The two commits have the same RTL and flow scripts.
