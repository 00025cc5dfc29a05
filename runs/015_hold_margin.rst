015 to 017: hold margin at the ports
=====================================

Run 014 signed off with 2.7 ps of hold at FF, on an ingress input. A top
that places eight of these blocks and times them flat can read hold a few
ps worse than the block alone, so the block should keep at least 5 ps on
every endpoint, ports included. Each run below rebuilt the layout with
``make gds`` and judged it with ``make layout-check`` (sign-off's slack,
electrical and clocks checks only, in ``build/signoff-slack``).

Run 015 repaired hold to 15 ps on global routes in place of 5 ps. The ECO
stage's extraction then read 10.1 ps and did no round, and sign-off read
6.6 ps on ``in_node[17]``. Run 016 also let the ECO round start below
12 ps and repair to 15 ps. The flow then read 15.0 ps after the round, but
sign-off read only 7.1 ps, again on an ingress input::

   eco: setup 51.9 ps, hold 10.1 ps, 0 slew, load and fanout misses
   eco: after the round, setup 24.9 ps, hold 15.0 ps
   hold/func/FF 0.007137 ns (at least 0), in_record[200] to g_ingress[3].u_ingress.port_record[8]$_DFF_P_/D

Internal endpoints agreed within a ps or so. The port budgets count from
a reference register picked near the mean clock arrival. The flow loads
both corners in one session, and the reference is then picked over both
corners at once. Sign-off loads one corner at a time and picks a register
nearer the FF mean, which at FF is clocked about 6 ps earlier than the
flow's choice. An input's hold check gets that much less room.

Run 017 gives the flow an extra 5 ps of hold on every data input
(``FLOW_PORT_HOLD_MARGIN``, set by the flow and left unset by sign-off and
the hand-off views), on top of the 15 ps margin. The ECO round added 1,933
hold buffers.

=================================== ========= ========= ========= =========
figure                              run 014   run 015   run 016   run 017
=================================== ========= ========= ========= =========
hold at FF, flow after the ECO      +3.0 ps   +10.1 ps  +15.0 ps  +15.0 ps
hold at FF, sign-off                +2.7 ps   +6.6 ps   +7.1 ps   +13.0 ps
setup at SS, sign-off               +57.0 ps  +63.4 ps  +34.7 ps  +43.7 ps
electrical, clocks                  pass      pass      pass      pass
=================================== ========= ========= ========= =========

Run 017's thinnest hold is still an ingress input (``in_record[228]``),
now at 13.0 ps. The setup figure moves with each layout by 10 to 30 ps and
stays on the same ingress input path into ``trace_load``. These runs did
not include DRC, LVS, IR drop or the bench on the netlists; the whole
sign-off of the final layout covers them.
