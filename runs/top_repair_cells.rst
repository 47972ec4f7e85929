Repair cells at the top, by the nets they drive
===============================================

Release 1.1's top carried 10,804 repair cells besides its 6,191 port
buffers and 1,223 hold cells: 10,339 ``rebuffer``, 220 ``load_slew``, 145
``max_length`` and 100 tie cells. ``make top-repair-nets`` follows each
repair cell's chain back to its driver and on to its final loads, puts the
chain into a group by what it connects, and gives the distance from the
driver to the farthest load on placement. Every cell falls in exactly one
group, or the report fails (its bad case drops the group of the tie-offs).

================================================  =======  ======  ======  =========
group (release 1.1)                               cells    nets    median  per 100 um
                                                                   um
================================================  =======  ======  ======  =========
``xrsp``, tile to link register                   2,699    2,232   102.8   1.15
``xrsp``, link register to tile                   4,279    3,815   73.8    1.58
``xreq`` and ``xcredit``, both ways               685      632     --      --
response selects                                  273      25      75.3    15.88
configuration to tiles                            506      297     117.2   1.35
watermark registers to tiles and from ports       722      339     --      --
AXI register file, internal                       975      259     222.4   1.41
resets, test mode, scan enable, scan links        526      50      --      --
tie cells at tile pins                            100      100     5.8     16.28
others                                            39       20      --      --
================================================  =======  ======  ======  =========

The spine takes 73% of them. Three causes showed in the databases:

* The placer's own buffering. Timing-driven global placement keeps the
  buffers of its repair passes by default, and the placed top of release
  1.0 already held 13,459 ``rebuffer`` cells, of which the repair after
  placement had put in only 627. Placement now keeps none of them
  (``-keep_resize_below_overflow 0``).
* Repair under ideal clocks. With the placer's buffers gone, the repair
  after placement started from a late reset of the register block and
  buffered 7,800 to 8,500 nets at once for some forty late ends. The
  register block's reset ran down the whole column, because the per-tile
  configuration copies took it, and the copies now take no reset (they
  load the configuration every cycle). That repair now sizes only, and
  buffering waits for the repair behind the clock tree.
* The link registers' long nets. Each link register sits at its
  boundary and each lane's tile pin up to a tile height away, about 100
  um, which an x1 scan flop or a tile port buffer cannot drive within the
  320 ps slew limit. One buffer a net remains.

The last cause stays. Spreading each boundary's registers over a tile
pitch, so that every register sits between its two pins, was tried in
placement: the response selects and the reset then had to reach all 320
lanes over that span, and placed setup fell to -781 ps. It was stopped
there. Sizing the link flops up instead of buffering (scan flops allowed
in repair) took 1.4 mW more in register power than the buffers that it
saved, and was taken back.

=========================================  ===========  ===========
top, placed cells                          release 1.1  release 1.2
=========================================  ===========  ===========
registers and logic from synthesis (1)     11,952       11,845
clock tree                                 525          491
hold cells                                 1,223        2,938
port buffers                               6,191        6,195
repair cells and tie cells                 10,832       7,573
placed cells                               30,723       29,042
=========================================  ===========  ===========

(1) In release 1.1, with the ECO's counter, address view and inverters,
as the power report classes them.

The hold cells went up because the last repair now works on the
sign-off's extraction and aims at 6 ps, where the release 1.1 top had
+2.7 ps (record Hold at the top against the sign-off's extraction).

Release 1.2's column is the layout of its in-place sign-off run (section
Release 1.2 of the README), commit ``4e7f119``. On the layout before it,
with the same placement scripts, 5,130 of the 7,574 repair cells were the
one buffer on each link net.
