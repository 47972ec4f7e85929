Speed grade, measure first
==========================

Before any change for the 1.2 GHz grade, we timed release 1.2's signed-off
layouts (commit ``d5c44c3``, the in-place builds whose DEFs and GDS are
byte-identical to the release run's) at the new periods: ``clk`` 833 ps,
``axi_clk`` 1666 ps, the reset pins bounded to 833 ps, and every port budget
unchanged in picoseconds. The timing is the sign-off's own extraction at SS
(``signoff/parasitics/SS.spef`` of each level's release-1.2 run) and its
Liberty list, with the head's SDCs at commit ``f90f8dc``. The tables come
from ``make tile-path-classes`` and ``make top-path-classes``
(``flow/report_path_classes.tcl`` and ``flow/path_classes.py``). The same
layouts' worst paths at 1.0 GHz are in the record Worst paths of
release 1.2.

Classes follow each failing endpoint. At the tile a path from a port is a
port class whatever its endpoint, and the rest are grouped by the unit of
the endpoint. At the top the paths into and out of the tiles run through
the tile's timing view, so the tile's own paths and its insertion delay
sit inside the view's arcs. The threshold-voltage mix counts the cells of
the 20 worst paths of each class.

Tile at 833 ps
--------------

908 setup endpoints fail, worst -141.2 ps.

============================  =======  ========  ===============================
class                         failing  worst ps  LVT / RVT / SLVT (worst paths)
============================  =======  ========  ===============================
west inputs                   367      -141.2    25 / 75 / 0
east inputs                   31       -132.1    21 / 79 / 0
inside, fetch splitter        117      -109.2    1 / 99 / 0
credit paths                  333      -105.3    50 / 50 / 0
inside, response router       30       -64.5     12 / 88 / 0
inside, segment rotator       12       -20.4     13 / 87 / 0
inside, tile's own registers  17       -16.5     50 / 50 / 0
west outputs                  1        -10.0     33 / 67 / 0
============================  =======  ========  ===============================

Each port group's worst path, with the delay from pin to first register
(or last register to pin), its wire, the clock-skew part (the reference
register's late arrival less the capturing register's early one) and the
setup time, against the inside share (833 ps less the outside delay and
30 ps of uncertainty):

===========  ===  =======  =====  ============  ====  ==========  =====  ======
group        dir  outside  share  pin-register  wire  clock skew  setup  slack
===========  ===  =======  =====  ============  ====  ==========  =====  ======
fetch        in   550      253    287.1         6.8   51.0        27.8   -112.9
fetch_ready  out  550      253    227.7         10.0  5.2                +20.2
seg_ready    in   600      203    124.4         0.5   156.7       63.1   -141.2
seg          out  600      203    207.7         0.7   5.3                -10.0
store_rsp    in   650      153    170.5         2.1   49.4        28.7   -95.6
store_req    out  500      303    275.1         12.6  4.3                +23.6
spine_in     in   250      553    592.2         1.4   55.0        38.0   -132.1
credit_in    in   250      553    590.6         3.5   45.0        22.7   -105.3
wm_cfg       in   300      503    502.3         3.0   47.0        23.4   -69.6
spine_out    out  300      503    336.6         14.9  2.6                +163.8
credit_out   out  300      503    518.9         23.5  5.2                -21.0
status       out  300      503    234.4         3.8   5.2                +263.4
===========  ===  =======  =====  ============  ====  ==========  =====  ======

Cells by threshold voltage: LVT 599 (2.1%), RVT 28,221 (97.9%), SLVT 0.

The worst paths of the main groups, as the report gives them::

    fetch_height[6] (in)                                      830.7
    input1692/Y (BUFx6f_ASAP7_75t_R)                  34.8    865.5
    hold3640/Y (HB2xp67_ASAP7_75t_R)                  80.3    951.8
    _25184_/Y (OR4x1_ASAP7_75t_L)                     52.1   1004.1
    ...  AO21, AO32 (the width clamp and the queue's shift mux)
    u_splitter.u_desc_queue.g_entry[0]...value[13]/D         1114.8
    slack (VIOLATED)                                          -112.9

    seg_ready (in), HB2xp67, OR2, INV, AND3
    u_rotator.u_gate_skid.u_icg/ENA, gate clock pin 156.7 ps before the
    reference register                                slack  -141.2

    xreq_s_addr[8] (in), BUFx3, OR2, eight FAx1 in a ripple, INV, AO21
    u_arbiter.u_south.head[16]/D                      slack  -132.1

    xcredit_rsp_n_in (in), BUFx6f, INV, AND4, AOI21, AO221, AND2, INV,
    three FAx1, INV, OR3
    u_arbiter.room_n/D                                slack  -105.3

Every inside path of release 1.2 met 1.0 GHz with its synthesis aimed at
1.0 GHz, so at 833 ps the splitter's cut stage, the router's order queue
and a few rotator paths miss by up to 109 ps. Most failures are port paths.
The west inputs spend their share on logic and hold buffers between the
pin and the register (fetch), on hold buffers alone (store responses), or
on a clock gate whose clock pin sits 157 ps ahead of the registers
(``seg_ready``). The east and credit inputs pass ripple adders and counter
arithmetic before their first register.

Top at 833 ps
-------------

3,529 setup endpoints fail, worst -143.6 ps. None of the top's own
register-to-register paths fails, and the two crossings miss by 3.9 ps.

============================  =======  ========  ===============================
class                         failing  worst ps  LVT / RVT / SLVT (worst paths)
============================  =======  ========  ===============================
credit paths                  28       -143.6    85 / 15 / 0
watermark and register block  134      -142.5    73 / 27 / 0
tile west ports               2,792    -142.2    29 / 71 / 0
reset copies to their loads   14       -141.5    94 / 6 / 0
tile east ports               516      -128.1    78 / 22 / 0
scan ports into the tiles     43       -109.5    45 / 55 / 0
clk-axi_clk crossings         2        -3.9      72 / 28 / 0
============================  =======  ========  ===============================

The classes that reach a tile pin are dominated by the tile's side. The
configuration copies (``cfg_*``) and the link reset copies fail on the
top's side as well, since the copies stand 165 um tileward of the midpoint
between the register block and the tile, and the tile side of 0.30 ns
holds only about 100 um of wire.

===========  ===  =======  =====  ============  ====  ==========  ========  ======
group        dir  outside  share  pin-register  wire  clock skew  setup     slack
===========  ===  =======  =====  ============  ====  ==========  ========  ======
fetch        in   450      353    56.2          0.1   333.6       105.4     -142.2
fetch_ready  out  450      353    557.8         0.7   -283.3                +78.5
seg_ready    in   500      303    32.9          0.1   332.4       79.8      -142.2
seg          out  500      303    532.0         0.4   -287.7                +58.7
store_rsp    in   550      253    28.0          0.0   336.3       -13.4     -97.9
store_req    out  400      403    567.0         0.3   -283.3                +119.3
wm           in   400      403    288.9         11.4  56.3        23.2      +34.6
axi_in       in   1000     636    407.2         8.9   72.2        31.2      +125.3
axi_out      out  1000     636    297.9         5.8   -1.7                  +339.7
===========  ===  =======  =====  ============  ====  ==========  ========  ======

At the top a path into a tile ends at the tile's clock pin, so its clock
skew holds the tile's insertion delay (the reference register at 648 ps
against tile 5's clock pin at 315 ps, early), and its setup is the view's
arc, the tile's own pin-to-register path less its insertion. A path out of
a tile starts at the tile's clock pin with the view's clock-to-output arc.
The top's own share of each west group is the top's figure less the
tile's: about 130 ps for ``fetch_*`` (port buffer 23 ps, a hold buffer
31 ps and the derated difference of the two trees), against the 100 ps
that the tile's budgets allow.

Cells by threshold voltage: LVT 1,881 (6.4%), RVT 27,656 (93.6%), SLVT 0.

Flat timing at 833 ps (``tests/flat/flat_timing.tcl`` with the head's SDC,
release 1.2's netlists and the sign-off's SPEFs) gave -147.2 ps of setup at
SS.

The top's clock at SS reached its registers at about 583 ps (the flow's
tree report, after re-synthesis at 833 ps and before any tree change), and
5% of on-chip variation on each side of a port path charges about 58 ps of
it.
