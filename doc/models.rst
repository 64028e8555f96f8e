Protocol models
===============

Two Murphi models check the parts of the projector where requests meet on one resource. The slot
protocol model covers the slab buffer's slots between the packet decoder, the read sequencer, the lanes
and the retirement controller. The bank model covers one window bank's read-modify-write pipeline cycle
by cycle. Both are meant to be checked before the slab control and the bank RTL are written. The rules
that each model needed are listed with it, for the specification and the interface specification to
state.

Running the models
------------------

You run both models with ``make model``, which calls ``model/run_models.sh``. It needs ``rumur``
(Debian package ``rumur``) and a C compiler on the path, and it installs nothing. For each model it
generates the verifier with four threads, compiles it with ``cc -O2 -mcx16``, runs it with a limit of
five minutes, and prints the result. Generated C, binaries and logs go to ``build/model/``, and a
counterexample trace stays in the model's log. The target fails when a model reports an error or does
not finish. It is not part of CI.

Each model also has cover properties for the collisions it is built to reach, such as a load into a
slot that a skipped group freed while its pass still runs, or an update that takes the forwarded sum of
its own half. The script prints how often each one was reached, and a cover that is never reached fails
the run.

=================  ===========================  ==========  ==============  =============
Model              Size                         States      Rules fired     Run time
=================  ===========================  ==========  ==============  =============
``slot_protocol``  4 slots, 2 lanes, 2 passes,  7,868,850   29,676,187      73 to 75 s
                   8 planes, 2 columns, Z of
                   1 and 2
``bank_rmw``       2 words, 2 halves, sums of   27,057      243,513         below 1 s
                   0 to 3, contributions 1, 2
=================  ===========================  ==========  ==============  =============

Run times were measured with rumur 2025.02.02 and four verifier threads on the project's build host.
The whole target, with generation and compilation, takes about 85 s.

Slot protocol model
-------------------

The model is a message model. The host stream holds eight plane loads and two pass commands. Each pass
reads four planes and retires the first R of them, and pass 1 starts at plane R, so loads of the later
planes need the slots that the passes free. The start state chooses R (2, as in steady state, or 4, so
that a pass retires every plane it read), the group size Z (1 or 2) and where each pass command sits among the loads, so every stream of this size that
sends its loads in plane order and keeps the host's ordering rule below is checked. The cone-angle limiter finishes at any time after the
command is taken and chooses any set of groups to read, so every pattern of skipped groups is covered.

Each component is a small state machine:

* The decoder takes a plane load into the lowest free slot over two steps (load begins, load ends), and
  takes a pass command as the one waiting pass. A second pass command is held at the head while one
  waits, and a load is held while no slot is free.
* The sequencer starts a pass when the previous pass has ended, the limiter is done, both lanes are idle
  and group 0 may go by the rule for its kind (see Decisions). It then sends each group in rising z, either as two column messages
  or as one skip marker, with ``vox_start`` on the first message and ``vox_end`` on the last. It looks up
  a group's slots once, at its first column.
* Each lane takes messages through a queue of depth two, which stands for the read pipeline. It commits
  every group in order, a read group after its last column, at any later time.
* The retirement controller takes every commit, and frees the retired planes of a group once both lanes
  have committed it. The last commit of a pass ends the pass.

A lane that receives a message its state does not expect stops the check with an error: a message
without ``vox_start`` while idle, ``vox_start`` inside a pass, any message after ``vox_end``, or a group
or column out of order. The other checks are these.

==============  ==================================================================================
Check           Rule
==============  ==================================================================================
Ownership       No column is read from a slot that is loading or free. No slot is freed while it
                loads, before both lanes have committed its group, or for a plane that is not in the
                slot table. No plane is held by two slots.
Data            Every column message carries, for each voxel, the plane that the pass asked for.
Order           Groups and columns reach each lane in order, and commits reach the controller in
                order.
Deadlock        Every state other than the finished stream has an enabled rule, and the finished
                stream has both passes ended.
==============  ==================================================================================

The state graph has no cycle outside the finished state, because every rule advances the stream, a pass,
a group or a lane. The deadlock check therefore also shows that every pass ends.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has two lanes instead of four, four slots instead of 16, and two columns a group instead of
1,024. Z = 3 is not modelled, because four planes do not divide into groups of three. Geometry records,
the shadow set and the hold at a geometry record are left out, and so are register accesses, bad packets,
resets, the drain beats and all timing, including PASS_CYCLES. The limiter's arithmetic is replaced by a
free choice of the groups to read, and per-lane limits appear only as their union, because a lane outside
its own limits behaves like one that wrote nothing. The read pipeline is a queue of depth two that holds
the sequencer back when full. The hardware pipeline has no back-pressure, so this only removes
interleavings in which the sequencer runs more than two messages ahead of a lane. Plane numbers do not
wrap.

Decisions
~~~~~~~~~

The model needed these rules:

* Every group outside all lanes' z-limits is sent as one skip marker, and every lane commits every group
  in order, whether it wrote or skipped (design review, R1).
* A read group waits until all its planes are readable. A skipped group waits until those of its planes
  that the pass retires are readable, because otherwise its retirement can free a plane whose load has
  not begun or is still writing. A plane that the pass keeps from a skipped group need never be sent,
  so the skipped group does not wait for it.
* A pass starts with group 0, whether that group is read or skipped, so the pass-start condition is
  group 0's own rule: all its planes readable when it is read, and those that the pass retires when it
  is skipped. The host sends only group 0's planes ahead of the packets that a waiting pass holds, so a
  start that waited for a later group could stop the stream.
  With R of 2 or 4 and Z of at most 2, every plane of group 0 is retired, so the model never starts a
  pass whose skipped group 0 keeps a plane.
* A pass has ended when the last lane's commit of its last group has arrived. A waiting pass starts only
  after that, and not on the lanes' ``drn_idle`` alone, because ``drn_idle`` falls only when
  ``vox_start`` reaches the lane.
* A lane commits a read group only after the last update from its last column is written, and a skip
  marker's commit never overtakes an earlier group's commit.
* The sequencer looks up a group's slots at its first column and reads them for the whole group. This is
  safe only because the slots stay owned until every lane has committed the group.
* The host keeps the rules of the interface specification (Slab buffer and passes). A stream that breaks
  one can stall for good.

Counterexamples
~~~~~~~~~~~~~~~

Each rule above was removed in turn from a copy of the model, and the check that the rule protects
failed. The copies are not kept. You can repeat each run by making the change in the first column.

===========================  =============  =====================================================  ==============================
Change                       Check failed   Counterexample                                         Bench case
===========================  =============  =====================================================  ==============================
Skipped groups send          deadlock       Z = 2, pass 0 with every limit empty. Both groups      Limits [2, 15] on all four
nothing                                     pass without a message, no lane commits, and the load  lanes with planes 0 and 1
                                            of plane 4 waits for a slot forever. With only group   retired, then a load of plane
                                            0 skipped, the lanes see group 1 first, out of order.  16, and a pass with all limits
                                                                                                   empty (``top_r1``).
Skip marker sent before      ownership      Z = 1, the command of pass 0 comes before its loads,   A pass command sent ahead of
the group's planes are                      plane 0 is loaded and every limit is empty. Groups 0   its plane loads, with limits
readable                                    and 1 are marked and committed, and plane 1 is         [2, 15] and two planes
                                            retired before its load begins.                        retired, then the next loads.
Retirement on the first      ownership      Every limit empty. Lane 1 commits group 0, and planes  An assertion in the top bench
lane's commit                               0 and 1 are freed before lane 0 has committed it.      that no slot is freed before
                                                                                                   all four lanes have committed
                                                                                                   its group.
Lane commits a group at its  ownership      Group 0 read, group 1 skipped. Both lanes commit       A pass that retires planes 0
first column                                group 0 after column 0, planes 0 and 1 are freed, and  and 1 with the load of plane
                                            column 1 then reads a free slot.                       16 waiting at the input, which
                                                                                                   must not begin before group
                                                                                                   0's last column is written.
Pass starts on the lanes'    message        Pass 0 has every limit empty. Pass 1 starts while      A pass with all limits empty
idle flags alone                            pass 0's two markers are still in the pipeline, and    followed at once by a waiting
                                            lane 0 receives pass 1's ``vox_start`` after pass 0's  pass, both windows checked.
                                            ``vox_end``, before its commits.
Skip marker commits on       order          Both groups skipped. Lane 0 commits group 1's marker   Limits [0, 1] on every lane
arrival                                     while group 0's commit is still pending.               (group 0 read, groups 1 to 7
                                                                                                   marked), with ``cmt_plane``
                                                                                                   checked in the order 0, 2, 4
                                                                                                   to 14.
Pass 1's command before      deadlock       Both commands at the head of the stream. Pass 1 is     None. It is a rule for the
plane 0                                     held while pass 0 waits for plane 0 behind it.         host, which the bench's
                                                                                                   stimulus keeps.
===========================  =============  =====================================================  ==============================

Bank model
----------

The model is one bank of one lane, clocked by a single rule that takes one update or none each cycle.
Bank 0 holds row 0 mod 4 and the even channels, so channels 0, 2, 4 and 6 of row 0 are words 0 and 1,
each with both halves (word ``channel[6:2]``, half ``channel[1]``). An update taken at edge E samples
its word's read address at E. The macro reads before it writes, so a write at the same edge to the same
word is not seen. In the next cycle the half is added to the contribution and saturated, and the sum is
written at edge E+1 under the half-word mask. The sum is also kept in a forwarding register for one
cycle. When the update in the add stage has the same word and half as that register, it takes the
forwarded sum instead of the half it read. An update two cycles later reads the written value from the
macro, so one register is enough. A sum that saturates sets the sticky overflow flag.

Sums are two bits wide and saturate at 3, and contributions are 1 or 2, so a few updates reach the
maximum. Every update adds its contribution to a reference for its half, which is kept exactly up to one
above the maximum. The checks are these:

* Every written sum equals the saturated reference of its half.
* Every half with no update in flight holds its saturated reference, so a write never disturbs the
  other half.
* The overflow flag is set exactly when some half's reference exceeds the maximum.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out the other seven banks, whose addresses never meet, and the routing of updates to
banks, which the row-span rule keeps to one update a bank a cycle. It also leaves out the drain, which
reads and clears words only after the last commit, the clear after reset, and the clear of the overflow
flag at ``vox_start``. If the loop is pipelined deeper to meet timing, the forwarding needs one register
for each extra stage and the model must be extended to match.

Decisions
~~~~~~~~~

* The forwarding compare is on {word, half}, never on the word alone (design review, R4).
* The write is masked to the updated half. Writing the whole word back from the read data loses the
  other half's update of the previous cycle.
* The overflow flag is set only when the exact sum exceeds 2^32 - 1. A sum that ends exactly at
  2^32 - 1 does not set it.

Counterexamples
~~~~~~~~~~~~~~~

The verifier runs on four threads, so a repeated run can report an equivalent trace on other channels.

=============================  ================  ==========================================  ==================================
Change                         Check failed      Counterexample                              Bench case
=============================  ================  ==========================================  ==================================
Forwarding compare on the      written sum       Cycle 0, channel 0 of row 0 adds 1 (word    Consecutive updates to channels 8
word alone                                       0, half 0). Cycle 1, channel 2 adds 1       and 10 of row 0, in both orders
                                                 (word 0, half 1). Channel 2 is written as   (``lane_r4``).
                                                 2 instead of 1.
No forwarding                  written sum       Channel 0 of row 0 adds 1 in cycles 0 and   Two consecutive columns that both
                                                 1. The second write is 1 instead of 2.      update channel 8 of row 0.
Whole word written back        stored half       Channel 0 of row 0 adds 1 in cycle 0 and    The ``lane_r4`` case, with the
                                                 channel 2 adds 1 in cycle 1. The second     first channel's sum checked after
                                                 write restores channel 0 to 0.              the second update.
Overflow set when the sum      overflow flag     Channel 2 of row 0 adds 1, then 2. The sum  A half that ends exactly at
reaches the maximum                              is 3, the maximum, and the flag is set      2^32 - 1 with the flag clear, and
                                                 though nothing saturated.                   one that ends above it with the
                                                                                             flag set (``lane_saturate``).
=============================  ================  ==========================================  ==================================
