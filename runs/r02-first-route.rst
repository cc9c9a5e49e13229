=====================================
r02: first detailed route, not closed
=====================================

The first trials of the clock-tree and routing stages on the r01 placement, before
commit 8a16d37. None reached a clean route, and each failure changed the floorplan.

1. The router reached none of the macro pins (DRT-0073 on 1,386 pins). The macro
   row sat on the standard-cell row grid at y = 7.83 um, which keeps the macros' M4
   pins off the M4 tracks. The row is now centred and snapped to the 48 nm M4
   pitch (y = 7.92 um), and the floorplan check tests pins on tracks in place of
   the row grid.
2. With the pins reachable, 819 violations did not close. Vias dropped from M5 onto
   the pins came too close to the ends of the macros' own M4 supply bars. An M5
   keep-out strip along each pin edge cleared them, and routing got faster.
3. About 300 inverters and tie cells in front of the macro pins, and later the hold
   buffers, were kept out of the pair channels by the channel regions and were
   placed beyond the macros, so their wires crossed the macros on M6. They are now
   put into their bank's channel group before every detailed placement, which
   removed the last 1 to 2 tracks of overflow together with a global-route
   adjustment of 0 on M6 (no pin is reached on M6).
4. Weak hold buffers on the shared pin nets across each channel broke the slew
   limit. The clock-tree stage now repeats resizing and hold repair until no slew
   violation is left.

Timing was not read in these trials, because none of them routed.
