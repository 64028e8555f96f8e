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
