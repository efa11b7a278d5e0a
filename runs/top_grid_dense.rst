Top grid: denser M8 and M9, feed points along the pads
========================================================

The top's whole run on the build of 78dbf57 read a VDD drop of 17.1 mV
(2.45% of 0.7 V) against the top's 2.0%, with a mean of 4.5 mV. The map put
the worst of it at the write bus's input buffers along the north edge and at
the counter macros, with a broad band of 10 to 12 mV about 40 um deep
between the bumps at x = 225, 325 and 425 um. A band that wide is the upper
grid spreading the current of the nearest bumps, not the cells' own via
stacks.

Two things fed that band. The M8 and M9 straps were 1.6 um wide on an
8 um pitch, so a 16 um pad sat over two straps of its net, and each bump
was modelled as one feed point on each of those straps at the pad's
centre. The current of a pad therefore entered the grid at two nodes.

Changes (commit 719479e, sources in 301dd7c):

* M8 and M9 straps 1.44 um wide on a 5 um pitch, as dense as the deck's
  1 um spacing between long edges and its 2 um maximum width allow. Both
  layers carry only power, so no routing is lost. A pad now covers three or
  four straps of its net.
* The power grid stage writes a feed point every 4 um along each strap
  under a pad, four a strap, so that a pad feeds the whole of the straps
  that it covers. The sign-off sources are copied from that output
  (1,176 points, from 168), and the floorplan check holds them to the
  straps.

The run was ``signoff run signoff/rrp_top.toml --only ir`` (4 jobs, 25
minutes) on the build of 719479e, whose slice is that of 2860a67. The
figures come from the project's map script on that run, and they are
estimates, since the macros' power rests on their typical-only views.

====  =================  ============  ===========
net   before (78dbf57)   after         limit
====  =================  ============  ===========
VDD   17.1 mV, 2.45%     12.0 mV,      14.0 mV,
                         1.72%         2.0%
VSS   not reported       12.5 mV,      14.0 mV,
                         1.78%         2.0%
====  =================  ============  ===========

The mean VDD drop fell from 4.5 to 2.0 mV. Excerpt::

    PASS  ir           2 of 2 items passed, 1518 s
            note: static, with ideal supplies: VDD at the 504 points of power.sources; VSS at the 672 points of power.sources

What is left is a thin line along the north edge, above the last row of
bumps, at the write bus's input buffers (input12891 at 12.0 mV), and the
counter macros at the channel tops (11.3 mV on VDD, 12.5 mV on VSS at
``u_counters0``). VSS has more feed points than VDD because the straps'
offset puts four VSS straps and three VDD straps under a pad. The slice's
own drop comes on top of these figures and is judged at its own level.
