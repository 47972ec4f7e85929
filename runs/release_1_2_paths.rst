Worst paths of release 1.2
==========================

These are the worst setup path at SS and the worst hold path at FF of
each level in the release run of release 1.2 (record Sign-off from a
clean checkout, run 8), from its sign-off timing reports in mode
``func``. The reports give times in ns and capacitance in fF, with the
constraints' 5% derates and 30 ps of setup and 8 ps of hold uncertainty.
Lines in between are left out (``...``).

=====  ======  ========  ==============================================================
level  check   slack     path
=====  ======  ========  ==============================================================
top    setup   +23.4 ps  reset copy of link 2's gates to tile 3's ``xcredit_rsp_n_in``
top    hold    +7.0 ps   tile 4's ``xrsp_out_data[54]`` to link 3's
                         ``rsp_north_data[54]``
tile   setup   +25.8 ps  ``seg_ready`` to the enable of the rotator's skid clock gate
tile   hold    +6.4 ps   ``scan_in[1]`` to the first flop of chain 1
=====  ======  ========  ==============================================================

Top
---

Setup at SS, from ``build/stitch_top/signoff/timing/func/SS/setup.rpt``,
lines 548 to 598::

    Startpoint: g_link_reset[2].u_gate_copy.copy$_DFF_P_
    Endpoint: u_tile_3 (rising edge-triggered flip-flop clocked by clk)
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
    ...
         3   14.1213    0.0268    0.0546    0.3545 ^ clk_tap_3_1/Y (BUFx12f_ASAP7_75t_R)
    ...
         1    9.3259    0.0206    0.0298    0.4950 ^ clk_plain_3/Y (BUFx12f_ASAP7_75t_R)
    ...
                        0.0138    0.0001    0.6347 ^ g_link_reset[2].u_gate_copy.copy$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.7840    0.0357    0.0669    0.7015 ^ g_link_reset[2].u_gate_copy.copy$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
         1   16.0644    0.1025    0.0791    0.8770 v _16566_/Y (NOR2x2_ASAP7_75t_L)
                        0.1077    0.0129    0.8899 v u_tile_3/xcredit_rsp_n_in (stitch_tile)
                                            0.8899   data arrival time
    ...
         3   12.8349    0.0250    0.0476    1.3124 ^ clk_tap_3_1/Y (BUFx12f_ASAP7_75t_R)
                        0.0259    0.0025    1.3149 ^ u_tile_3/clk (stitch_tile)
                                 -0.0300    1.2849   clock uncertainty
                                  0.0422    1.3270   clock reconvergence pessimism
                                 -0.4137    0.9133   library setup time
                                            0.9133   data required time
                                            0.0234   slack (MET)

The launching register hangs on tap 3's tree of plain registers behind
four delay buffers, and the tile's view asks for 413.7 ps of setup at its
credit input. The other path groups keep more: ``axi_clk`` +163.1 ps and
the reset pins' 1.0 ns bound +270.3 ps.

Hold at FF, from ``build/stitch_top/signoff/timing/func/FF/hold.rpt``,
lines 360 to 404::

    Startpoint: u_tile_4 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_spine.g_link[3].u_link.rsp_north_data[54]$_DFF_P_
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
    ...
         3   13.8788    0.0132    0.0259    0.1862 ^ clk_tap_4_1/Y (BUFx12f_ASAP7_75t_R)
                        0.0152    0.0025    0.1887 ^ u_tile_4/clk (stitch_tile)
         2    8.5111    0.0279    0.2139    0.4027 v u_tile_4/xrsp_out_data[54] (stitch_tile)
                        0.0289    0.0028    0.4054 v u_spine.g_link[3].u_link.rsp_north_data[54]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            0.4054   data arrival time
    ...
         3   15.0437    0.0142    0.0329    0.2144 ^ clk_tap_3_1/Y (BUFx12f_ASAP7_75t_R)
    ...
         1    8.1270    0.0549    0.0354    0.3128 ^ u_spine.g_link[3].u_link.u_rsp_north_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
                        0.0279    0.0056    0.3906 ^ u_spine.g_link[3].u_link.rsp_north_data[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.3986   clock uncertainty
                                 -0.0029    0.3957   clock reconvergence pessimism
                                  0.0027    0.3984   library hold time
                                            0.3984   data required time
                                            0.0070   slack (MET)

Tile 4 launches through tap 4 and link 3's register captures through tap
3 and the link's clock gate, so the two paths share only the trunk's root
and 2.9 ps of reconvergence pessimism comes back. The worst ``axi_clk``
hold path keeps +7.4 ps (``axi_awaddr[5]`` into the AXI interface).

Tile
----

Setup at SS, from ``build/stitch_tile/signoff/timing/func/SS/setup.rpt``,
lines 1 to 43::

    Startpoint: seg_ready (input port clocked by clk)
    Endpoint: u_rotator.u_gate_skid.u_icg
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
    ...
                        0.0512    0.0036    0.2777 ^ u_router.u_local_queue.g_entry[0].g_gated.value[210]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.6000    0.8777 v input external delay
         1    0.6752    0.0151    0.0014    0.8791 v seg_ready (in)
    ...
         1    0.6206    0.0170    0.0259    1.0020 ^ _24863_/Y (AND3x1_ASAP7_75t_L)
                        0.0170    0.0001    1.0021 ^ u_rotator.u_gate_skid.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                            1.0021   data arrival time
    ...
                        0.0201    0.0016    1.1210 ^ u_rotator.u_gate_skid.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0300    1.0910   clock uncertainty
                                  0.0000    1.0910   clock reconvergence pessimism
                                 -0.0631    1.0279   library setup time
                                            1.0279   data required time
                                            0.0258   slack (MET)

``seg_ready`` takes its 600 ps budget from the register at the tile's
mean clock arrival (here a local-queue register at 277.7 ps), and ends on
the clock-gating check of the rotator's skid stage.

Hold at FF, from ``build/stitch_tile/signoff/timing/func/FF/hold.rpt``,
lines 1 to 43::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_router.u_stitch_buffer.g_entry[0].g_gated.value[94]$_DFF_P_
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
    ...
                        0.0230    0.0034    0.1212 ^ u_router.u_south_queue.g_entry[0].g_gated.value[301]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1212 v input external delay
         1    0.6326    0.0066    0.0006    0.1217 v scan_in[1] (in)
         1   17.5638    0.0325    0.0225    0.1442 v input1744/Y (BUFx4_ASAP7_75t_R)
                        0.0582    0.0156    0.1598 v u_router.u_stitch_buffer.g_entry[0].g_gated.value[94]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.1598   data arrival time
    ...
                        0.0224    0.0024    0.1437 ^ u_router.u_stitch_buffer.g_entry[0].g_gated.value[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1517   clock uncertainty
                                  0.0000    0.1517   clock reconvergence pessimism
                                  0.0018    0.1534   library hold time
                                            0.1534   data required time
                                            0.0064   slack (MET)

The scan input has a minimum delay of 0, counted from the register at the
tile's mean clock arrival (a south-queue register at 121.2 ps), and passes
one input buffer to the first flop of chain 1, whose clock arrives 22.5 ps
after the reference's. ``func`` holds ``scan_en`` at 0, but the scan input
is still timed for hold.
