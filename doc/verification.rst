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
``projector``  12    the workload (a steady helical sequence of three passes, ``FIGURE pass_cycles``), the
``_tb``              R1, R2 and R3 cases, bad and unknown packets with register traffic and the geometry case,
                     random back-pressure, each reset alone and both together in mid-traffic at their minimum
                     length, a reset sweep over every cycle of a register-read crossing, ``m_axis_tready`` held
                     low across a core reset, and a noc reset during a drain
=============  ====  ========================================================================================

Results at the commit "Close the bank loop with a prefix adder":

.. csv-table::
   :header: Level, Bench, "Mutants (all, control)", "Coverage (lines, branches)", Figures

   lane, 12 of 12 pass, "29 of 30, 18 of 20", "99.5%, 98.7%", "bench_cycles 8,395"
   projector, 12 of 12 pass, "30 of 30, 20 of 20", passes, "pass_cycles 8,223 at Z = 2"

The projector's mutant figures were measured on the commit before the lane's timing changes, which moved
the draw inside the lanes. CI repeats both.

Mutants that survive
--------------------

The lane's draw leaves these survivors. Each was examined, and none can change an output under inputs
that the specification allows, so no test can catch it. This rests on reasoning, not on a proof.

* A lost reset of one bank's overflow flag. The flag is recomputed every cycle from a signal that is
  itself reset, so it is 0 two cycles into any reset, and a reset lasts at least 20 cycles.
* A plane-limit compare bit of the second voxel, which is always 1 because groups start on even planes.
* A lost reset of one bank's read enable, which adds a read during reset whose data nothing uses.
* The drain term of one bank's read enable, which matters only if an update meets a drain, and a drain
  starts only after the pass's last commit.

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

Not done yet
------------

Gate-level simulation, equivalence, the scan shift simulation through every chain, flat timing across
the hierarchy and every layout check wait for the routed levels. The top bench cannot see inside the
design, so "no FIFO written while full" rests on assertions in the RTL, which the bench runs trip if they
fire. The workload holds only three passes, which is a short sample for the throughput figure and for
the activity that power analysis will use.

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
