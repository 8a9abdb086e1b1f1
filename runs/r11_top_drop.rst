r11: the top's static drop with pad feeds
=========================================

r11a is ``signoff run signoff/rfu_top.toml --only ir --out build/signoff-ir
-j 4`` on the top built from the grid of 1211964, with the feed points of
``make bump-sources``: every M9 strap of a net that runs under one of its
20 um pads, five points along the pad, on the 43.2 um bump array with the
nets alternating (950 VDD and 695 VSS points). Each slice drew its own run's
123.9 mW. r11b is the same command on the grid of b2caf6f, and the whole run
r13t then judged that grid again.

Cause
-----

Sign-off draws each slice's current at the middle of each of its M6 pin
shapes. The pins are the slice's whole M6 straps, in pairs every 5.4 um with
VSS 0.38 um below VDD, so each net's 177 mA enters the top on one vertical
line, the slices' middle (x = 93.96 um). In r11a the VDD M8 strap lay right
over each pin pair and the VDD M9 strap over the middle line, while the VSS
straps of both layers were 2.6 to 2.7 um away. The VSS current of each pin
then ran 2.7 um along the 0.544 um M7 strap before it reached M8, and 4 to
8 um along M8 before a fed M9 strap, at about 7 mA a strap:

.. code-block:: text

   # r11a, VSS.current.csv near u_slice0's feed point (I x R from the layer's sheet resistance)
   7.61 mV   7.53 mA  1.011 ohm  M8 (97.387, 70.204) to (101.419, 70.204)
   4.62 mV   4.73 mA  0.976 ohm  M7 (93.640, 62.073) to (93.640, 63.397)
   3.83 mV   6.63 mA  0.577 ohm  M8 (93.874, 64.645) to (96.019, 64.804)

Change and result
-----------------

M8 and M9 carry no signals and could move freely. In b2caf6f the M8 pair
covers the VDD pins and has its VSS strap 0.9 um below the VSS pins, and the
M9 pair stands 1.3 um either side of the middle line.

r11b read 1.60% on VDD and 1.47% on VSS, but it ran while the slice's whole
run had emptied the slice's report, and the sign-off command then took 0 W
for each slice without a warning (total power 98.5 mW against 594 mW). Its
figures are void. The whole run r13t, with the slices' power, reads:

.. list-table::
   :header-rows: 1

   * - Net
     - r11a (1211964)
     - r13t (b2caf6f)
     - Limit
   * - VDD
     - 2.16% (15.1 mV)
     - 2.46% (17.2 mV at u_slice2)
     - 2.25%
   * - VSS
     - 2.95% (20.6 mV at u_slice0)
     - 2.74% (19.2 mV at u_slice0)
     - 2.25%

VSS gained 1.4 mV on the shorter M7 stretch and VDD lost 2.1 mV with its
M9 strap off the middle line. In r13t the largest terms are again the M8
stretches from the middle line to the first M9 strap under a pad (8.2 mV on
4 um at 8.1 mA) and the M7 stretch above each VSS pin (5 mV). No grid
arrangement at the top removes the M8 stretch, because all of each slice's
current enters on one line. The slice's own drop, 0.47% in r12s, adds to
these.
