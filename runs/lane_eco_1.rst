Lane, timing ECO: useful skew at one capture register
=====================================================

The routed lane (``lane_route_1.rst``) missed setup at SS by 6.8 ps on one endpoint, from
``u_config.u_active.q[104]`` to ``u_detector.channel_high_2[42]``. The data path is 29 SLVT stages
and 908 ps long. The launch register is clocked 293.5 ps after the source, behind the active set's
clock gate and four balancing buffers, and the capture register 235.8 ps after it, so the path gave
58 ps to skew, of which 11.8 ps came back as reconvergence pessimism. Every path that the capture
register launches had 799 ps to spare at SS, and its scan input had 19.2 ps of hold at FF.

``make lane-eco`` puts one ``BUFx2_ASAP7_75t_L`` on the capture register's clock pin
(``flow/scripts/eco.tcl``), legalizes it with every other cell locked, reroutes the leaf net and the
new net, refills the rows and writes the ``eco`` flow variant. ``flow/scripts/eco_timing.tcl`` times
the database before and after in sessions of their own, and the variant becomes ``6_1_fill`` only
when setup meets at SS and hold at FF is at least 4 ps. The base result is left as routed.

Two tries failed before that:

* With extraction and timing in the ECO's own session, the router's first round went from 0 to
  682,878 violations across the untouched wiring and was stopped. Timing moved to separate sessions.
* With the router run to the end, it converged to 0 violations in four rounds but rerouted the clock
  trunks around 62 markers that it reads between the trunks (double-spacing rule) and the supply
  rails. The banks' clocks moved by 0.24 ps and hold at FF fell to 3.9 ps::

      eco_timing: setup 3.6 ps at SS, hold 3.9 ps at FF (at least 4 ps)

  The router now stops after its two incremental rounds (``-droute_end_iter 1``), which route only
  the two changed nets and leave the trunks and those 62 markers as the base route had them.

The run took 44 minutes on 4 threads, 33 of them in detailed routing (7 in pin access). The figures
are from the full sign-off run on the ``eco`` variant (17 minutes on 6 threads), made with ``[files]``
pointed at that variant. The lane's sign-off configuration now reads that variant by default
(``[vars] variant``), and the recorded run on it (``signoff run signoff/lane.toml --record``, 25
minutes on 4 threads) ended in SIGNOFF PASS: 27 checks pass, none fails, and the figures in
``runs/signoff.csv`` are setup +3.59 ps at SS and hold +4.10 ps at FF. The lane's hand-off views come
from this variant (``make lane-handoff VIEW_VARIANT=eco``).

======================================  ==================  ==================
Figure                                  Before              After
======================================  ==================  ==================
endpoint setup, SS / TT / FF (ps)       -6.8 / +264.0 /     +11.1 / +275.5 /
                                        +408.2              +419.0
endpoint hold D, SS / TT / FF (ps)      +81.3 / +53.3 /     +58.7 / +38.8 /
                                        +37.4               +24.4
endpoint hold SI, SS / TT / FF (ps)     +45.7 / +28.6 /     +27.3 / +13.4 /
                                        +19.2               +7.1
capture clock arrival at SS (ps)        235.8               256.4
setup WNS, SS / TT / FF (ps)            -6.8 / +211.9 /     +3.6 / +211.9 /
                                        +314.8              +314.8
hold WNS, SS / TT / FF (ps)             +10.2 / +12.5 /     +10.2 / +12.5 /
                                        +4.1                +4.1
placed cells                            49,919              49,920
clock skew (ps)                         72.2                72.2
router violations, DRC                  0, 0                0, 0
======================================  ==================  ==================

The sign-off run fails only on the open item for this path, which no longer fails. The worst setup
path at SS is now ``u_magnification.channel_low_2[10]`` to ``channel_product_3[41]`` at +3.6 ps,
which the ECO did not touch. In the written DEF, only the leaf net and the new net are routed
differently. The 46 clock nets with a non-default rule lose the TAPER mark on their pin segments,
which changes no shape, because that rule only doubles the spacing. 125 other nets show total
capacitance changes of at most 0.05 fF in the new extraction, with no effect on any reported slack.
