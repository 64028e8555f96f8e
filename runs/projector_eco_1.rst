Projector, timing ECO on the eighth route: changed nets estimated, registers kept in size, two rounds
====================================================================================================

The eighth route's routed database (``runs/projector_route_8.rst``) missed setup by 49.5 ps at SS and
hold by 8.2 ps at FF, with slew over 0.32 ns on 173 pins. This record follows the scripted timing ECO
(``make projector-eco``, ``flow/projector/eco.tcl``) from the first fixed run to the one that sign-off
reads, each change made from a sign-off report of the run before. Every run read the same routed
database (flow of commit ea94a66) and ran at 8 threads.

Second run: the dont-use list applied
-------------------------------------

The first ECO had no dont-use list and used ``HB1xp67`` delay cells as repeaters (route record). With
the list applied (commit 6c4ff29, scratch flow variant ``eco2``) the ECO read setup +0.186 ps at SS
and hold +5.05 ps after its repair, and its router ended clean. ``signoff run --only slack,electrical``
on its database read:

=====================  ===========================================================================
Item                   Sign-off
=====================  ===========================================================================
setup, SS              -12.5 ps, 22 endpoints, drain merge (``u_drain_arbiter/state[4]`` to
                       ``u_buffer/g_entry[1].value``)
hold, SS               -2.8 ps, 2 endpoints (``u_cone_limiter/zlimit[42]`` to
                       ``u_pass_control/zlimit[42]``); met at TT and FF
slew, SS               12 pins over 0.32 ns, worst 1.09 ns at ``copy[1].payload_e3[13]`` and ``[12]``
=====================  ===========================================================================

Three causes, each read from the database and the reports:

* The nets that repair changes lose their extracted values, and the ECO session had no estimate to
  put in their place, so the timer used wire-load models (EST-0027 in the log) and saw no wire on
  them. The slew repair put ``BUFx2`` repeaters (``wire4900``, ``wire4901``) at x 340 um, 25 um from
  the E2 payload driver and 94 um from copy 1's E3 registers at x 415 um, and believed them fast. A
  probe session with the parasitics source set to placement (changed nets estimated from their
  placement, unchanged nets keeping the extracted values) chose ``BUFx12`` for the same nets and
  estimated 69 ps of slew there.
* The launch clock of ``u_cone_limiter/zlimit[42]``, whose hold the ECO session read as +5.4 ps at
  SS before repair, arrived 8.5 ps earlier after routing. Repair had up-sized or swapped ten
  registers (eight ``SDFHx1`` to ``SDFHx2``); a resized register's clock pin moves, so its leaf net
  of the clock tree loses its wiring and is routed again, and that was taken as the cause. The third
  run, with the registers kept in size, showed the same shift coming from the clock trunks instead
  (below), so the leaves' share of it is not known.
* ``repair_design`` left the same few nets over the limit however it ran: the drain arbiter's credit
  outputs to lanes 0 and 1 (``INVx2`` driving about 300 um to the lane pins), ``scan_in[20]``'s input
  buffer (``BUFx2``, 285 um) and ``place_e0[7]``'s input, 190 um from a ``BUFx16f`` repeater.

Third run: estimates, registers kept in size, leftover slew mended
------------------------------------------------------------------

``flow/projector/eco.tcl`` now sets the parasitics source to placement before repair, bars the
larger register and clock-gate masters during repair, so that no leaf net of the clock tree is routed
again (a register may change its threshold voltage, which keeps its outline and pins), gives each leftover slew driver an inverter or buffer of twice the
drive or, where the driver is already the strongest, a ``BUFx12f`` repeater halfway to the load, and
repairs setup with a margin of 5 ps. A cell that changed only its threshold voltage keeps its wiring.
Holding the registers with ``set_dont_touch`` instead stopped the hold repair (RSZ-3006: it cannot
buffer ahead of a held register's input).

The session read setup +5.1 ps at SS, hold +5.2 ps at SS and +5.0 ps at FF after repair, and no pin
over the slew limit; 172 cells were new or changed, 131 nets lost their wiring and 29 cells kept theirs.
The router stood at 4,003, 416, 294, 106, 20, 9, 9 and 0 violations after rounds 0 to 7. Sign-off
(``--only slack,electrical``) of this database:

=====================  ===========================================================================
Item                   Sign-off
=====================  ===========================================================================
setup, SS              -19.0 ps, 33 endpoints (0.191 ns in all), drain merge
hold, SS               -3.9 ps, 2 endpoints, ``zlimit[42]`` as before; met at TT and FF
slew, SS               1 pin over, ``u_slab_array/_5222_/A`` 0.3243 ns
=====================  ===========================================================================

The copy-1 payload nets and the other leftover slew nets were mended. Comparing the clock arrival of
every ``clk_core`` register between sign-off of the routed database and of this one, 6,339 of 8,166
moved by more than 1 ps, most of them 10 to 12 ps earlier: the router's repair rounds had rerouted
parts of the clock distribution, which no changed cell touches. The stage delays of ``wire2163``
(-6.4 ps), ``clock_pad_13`` (-11.9 ps) and ``clk_core_tap_west`` (-9.1 ps), each at the end of a
trunk net, fell, and the registers below them moved with them; ``zlimit[42]``'s launch register is
below ``clk_core_tap_west`` and its capture register is not. The ECO session reads the routed
database's extraction, and so cannot see a change that its own router makes. ('signoff help closing'
says the same of the router: it moves neighbours and the clock trunks, and fixed wire types change
nothing.)

Fourth run: two rounds
----------------------

``make projector-eco`` now runs the ECO twice: the second round reads the first round's database and
its extraction (the flow's final report), and repairs slew with a margin of 3% of the limit. Before
its repair the second round's session read setup -19.0 ps and hold -3.9 ps at SS, equal to sign-off's
figures for the first round; after it, setup +6.1 ps, hold +6.1 ps at SS and +5.5 ps at FF, with 69
cells new or changed and 30 nets routed again.

The router stood at 1,105, 109, 57, 28, 14, 14 and 0 violations after rounds 0 to 6. Sign-off
(``--only slack,electrical``) of the second round's database:

=====================  ===========================================================================
Item                   Sign-off
=====================  ===========================================================================
setup, SS              -16.0 ps, 15 endpoints (0.137 ns in all), drain merge
                       (``u_drain_arbiter/state[4]`` to ``u_buffer/g_entry[6].value[35]``)
hold                   met at every corner, worst +0.2 ps
slew, load             met; electrical failed only on its pending row, which nothing failed any more
=====================  ===========================================================================

The first round of this run is the third run above (its database was made by the script as it stood
before the slew margin became a setting, whose first round now passes the same margin of 0). The
clock arrivals moved again: 3,004 of 8,166 ``clk_core`` registers by more than 1 ps between the two
rounds' sign-offs (-1.6 to +8.5 ps), with ``clock_pad_13``'s stage, which both ends of the drain
merge's worst path pass, 8.4 ps slower. Each round whose router reroutes wiring thus moves the drain
merge by about as much as the margin that the round leaves.

A census of the connections of every cell before and after each round then found a fault in the
script: repair swaps the inputs of a cell to put the late signal on the faster pin, and the script
routed again only the nets of new or resized cells. Round 1 swapped ``A1`` and ``A2`` of one
``AO221x2`` of the drain arbiter (which also changed threshold, so kept its wiring), round 2 those of
four more that kept their master; the wires of all five still ended on the other input. Sign-off's
LVS did not run on these databases, and they were not signed.

Fifth run: connections compared, the second round by threshold voltage alone
----------------------------------------------------------------------------

``flow/projector/eco.tcl`` now records every cell's signal connections before repair and routes
again each net that gained or lost a pin, besides every net of a new, moved or resized cell; a test
session on the routed database, with one cell's inputs swapped by hand and another cell's threshold
changed, removed the wiring of exactly the two swapped nets and kept the other cell's. The second
round of ``make projector-eco`` now repairs setup by threshold-voltage swaps alone, which move no
wire, with a margin of 20 ps (``PROJECTOR_ECO_SETUP_MARGIN_2``); its slew and hold repair still
insert cells where they must.

The fifth run (commit 2cb7839) did not end. Its first round's session read, as the third run's did,
setup +5.1 ps and hold +5.2 ps at SS and +5.0 ps at FF after repair, with 172 cells new or changed,
and removed the wiring of 133 nets (two more than the third run: the pin swap's nets). Its router
stood at 4,034, 402, 307, 123 and 60 violations after rounds 0 to 4; round 5 then ran one worker
alone for over 25 minutes at 34 violations, and the session (22 GB) was killed by the kernel for
want of memory when four flat timing sessions (about 3.6 GB each) were started beside it and the
clean checkout's detailed router (17 GB). It was started again from the routed database (sixth run,
the same script apart from one comment) and had not ended at this commit; nothing of either run has
been through sign-off.
