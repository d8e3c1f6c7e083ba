.. ============================================================================
.. group_balance.rst - directory group balanced before and after routing
.. ============================================================================

==========================================
Run record: balance of the directory group
==========================================

On the first layouts of the release 1.1 outline the ECO stage trimmed two leaf
buffers of the directory group from SLVT to RVT. The first three runs below
tried to balance the group before detailed routing instead, so that the trim
would have nothing left to do, and none was taken. The fourth keeps the trim on
the routed database but resizes the leaves within SLVT, and was taken as
commit ``d44db3a`` (specification, section 8.4). Every run was made in the
project's own build folder with 8 threads, the first two on commit ``b580bd6``
and the third on commit ``d422edc``, each with its change uncommitted.

Cause
=====

The tree builder hangs the twelve directory macros on six leaves of their
own under three branches. The clock report on the routed database before the
ECO stage puts the four macros of the east branch (bank 3 and the third
macro of bank 2) about 9 ps before the rest of the group at both corners:

.. code-block:: text

   directory_macros  SS   -60   -72.0   -65.2   -58.6  pass
   directory_macros  FF   -33   -48.7   -41.7   -35.6  FAIL

On the tree stage's estimated wires the same four macros lie only 4.4 to
5.3 ps before the group's median at FF. The routed root trunk shows why: the
router serves the two west branches over one trunk that runs south to 47.8 um
and back north to the nearer branch's buffer at 68.6 um, about 30 um out of
its way, while the east branch runs straight. The west half is clocked later
than estimated, so the east leaves are early against it.

First attempt, on estimated wires
=================================

After the tree was built, each leaf that drives only members took the size
from the tree's own buffer list (BUFx4, x8, x12f and x16f, all SLVT) that
brought its members' mean nearest the group's median at FF. The two east
leaves went from BUFx16f to BUFx8. On estimated wires their four macros moved
from 5.3 to 4.4 ps early to 2.0 to 3.3 ps late at FF, and to 8.8 to 10.3 ps
late at SS. A buffer's delay moves about twice as much at SS as at FF, while
the routing error is wire delay and equal at both corners, so no size can
correct both. The attempt was stopped at the tree stage.

Second attempt, on a global route at the tree stage
===================================================

The tree stage routed the design globally after building the tree, and each
member leaf took the size among BUFx4, x5, x6f, x8, x10, x12, x12f and x16f
(SLVT) that minimized the larger of its members' offsets at SS and FF. On the
global route the east leaves were 8.4 and 8.7 ps off before and 4.6 and 5.0 ps
after, as BUFx10. Once routed they were still 9.0 to 10.1 ps early at FF, the
trim swapped both to RVT, and the group then missed its window at SS:

.. code-block:: text

   clk_nest     11738    298.6    320.8    339.5     40.9      80  pass
   directory_macros  SS         -60   -62.6   -54.1   -41.2  FAIL

The whole tree came out different from the run without the global route, with
the latest sink 10 ps later and the skew among flops 13 ps larger at SS, and
the cause of that was not traced.

Third attempt, on the final global route
========================================

The route stage resized the member leaves on its last global route, just
before detailed routing, by the same rule. The global route put the east
leaves 6.5 and 5.8 ps off, and only the first took a smaller size (BUFx12).
Once routed its macros were 4.7 to 4.9 ps early at FF and the other leaf's
8.3 to 8.6 ps, so the trim still swapped that leaf to RVT. Even the final
global route misjudges the routed offsets by about 3 ps here.

Fourth run, resized on routed wires
===================================

The ECO stage takes the rule of the second attempt to the routed database.
A member leaf whose members lie more than 5 ps from the group's median at SS
or FF tries each smaller SLVT size on extracted wires, keeps the one that
minimizes the larger offset of the two corners, and its two nets are routed
again. Both east leaves went from BUFx16f to BUFx8:

.. code-block:: text

   clkbuf_leaf_40__013660_ BUFx16f_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, members' larger offset 8.7 to 5.5 ps
   clkbuf_leaf_41__013660_ BUFx16f_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, members' larger offset 8.8 to 5.2 ps
   directory_macros  SS         -60   -64.8   -59.8   -54.6  pass
   directory_macros  FF         -33   -42.3   -39.2   -35.6  pass

Results
=======

The table gives the routed results against the layout of commit ``c44a49b``,
whose trim swapped the same leaves to RVT.

.. table:: Ways of balancing the directory group

   ===========================  ===============  ==============  ===============
   Figure                       RVT trim         Second attempt  SLVT resize
                                (``c44a49b``)                    (``d44db3a``)
   ===========================  ===============  ==============  ===============
   Group at SS, min / max       -64.9 / -52.2    -62.6 / -41.2   -64.8 / -54.6
   Group at FF, min / max       -41.7 / -35.6    -39.7 / -33.8   -42.3 / -35.6
   Latest sink at SS            329.2 ps         339.5 ps        329.1 ps
   Skew among flops, SS / FF    28.1 / 23.8 ps   40.9 / 33.0 ps  29.7 / 24.9 ps
   Setup slack at SS after ECO  59.4 ps          52.6 ps         59.6 ps
   Hold slack at FF after ECO   12.3 ps          12.4 ps         12.3 ps
   Leaves of another flavour    2 (RVT)          2 (RVT)         none
   ===========================  ===============  ==============  ===============

The resize keeps every clock cell in SLVT and puts the group's mean at SS
within 0.2 ps of its target, at the cost of one more detailed route of two
nets in the ECO stage (the ECO stage took 68 s against 24 s). The skew among
flops grew by about 1.5 ps, since the router moves neighbouring wires when it
routes the two nets again. Both stages report every member's offset from the
group's median (``cts_groups.rpt`` on estimated wires, ``eco_groups.rpt`` on
routed ones). Left untried: building the six leaves under one branch of their
own, and setting the east leaves' latency at the tree stage from a routed
result, which would tune the tree to one route.
