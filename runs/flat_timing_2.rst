Flat timing, second run: lane views against the lanes' netlists
================================================================

This run traced the hold gap between flat timing and sign-off at the lanes' outputs on the ninth
route's timing ECO database, with sign-off's parasitics of that database (scratch sessions in
OpenSTA and OpenROAD, not part of the flow). The worst paths were timed flat, as
``scripts/flat_timing.sh`` does, and with the lane as its Liberty view in a session with one corner
loaded, as sign-off does. Flat timing reproduced -9.17 ps at SS (25 endpoints) and -2.93 ps at FF (28),
and the view session +6.22 ps and +3.08 ps. At FF the worst path is lane 3's ``drn_data[7]`` into
``u_drain_arbiter/arrival_data[7]``; lane 0 into ``west_data`` is the worst at SS only.

``write_timing_model`` builds each clock-to-output arc from the lane's late analysis alone, one table
over output load, and sets derates and port loads aside while it writes. Late and early differ even
without derates, because the libraries give each input pin a capacitance range and the late analysis
reads its top (``BUFx12f`` A 1.69 to 2.26 fF), about 0.5 fF more a pin through the lane's clock tree.
Inside the lane, early against late (ps):

============================  ======================  ======================
Segment                       SS, ``drn_data[64]``    FF, ``drn_data[7]``
============================  ======================  ======================
clock tree to drain register  233.15 / 247.70         147.80 / 154.83
clock to Q                    58.01 / 60.45           33.15 / 34.18
inverter                      20.37 / 21.92           13.35 / 13.97
output buffer and wire        25.38 / 25.93           17.56 / 17.90
total                         336.9 / 356.0 (+19.1)   +9.0
============================  ======================  ======================

The view was also written with an ideal edge on the clock port, while the top's tree brings 17.1 ps
of slew at SS (10.3 ps at FF), which makes the lane 3.1 ps (1.2 ps) later in flat timing and cancels
part of the gap. With the early derate of 0.95 on the whole arc and 1.6 ps from the tap buffer driving
the view's larger clock pin capacitance, the sum is 16.8 ps at SS and about 8.5 ps at FF, which is
the measured difference. Clock reconvergence pessimism removal was the same in both sessions, no
derate was applied twice, and the fast view came from a session with only the fast libraries.

A view can carry only one arc a pin pair, so it cannot be right for both setup and hold. The ECO
instead derates the lane views' early cell delays by a further 5% (``set_timing_derate -early 0.90``
on the lane cell in ``flow/projector/eco.tcl``) for its hold repair. On the ninth route's database that
read the same paths at -11.4 ps at SS (38 endpoints) and -5.6 ps at FF (36), 2 to 3 ps worse than flat
timing, with setup unchanged (+5.07 ps). Sign-off still reads the views without the extra derate.
No timing ECO has yet run with it, so its effect on a routed database and on flat timing there has
not been measured.
