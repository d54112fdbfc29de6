Top floorplan
=============

Three decisions of the top floorplan came from failed runs.

The loop state SRAM (416.64 x 118.78 um) was first placed flat beside the loop
engine at mid-height. It then took 417 of the centre column's 500 um, and
global routing failed: one region was filled to 1,031% of its capacity, with
1,052 nets crossing 343 tracks at mid-height. Turned upright (R90, pins facing
east towards the loop engine), it leaves a 380 um wide passage, and global
routing passed with 0.2% of the die over 100%.

The netlist's cells were first held in the centre column by an inclusive
fence. The legalizer then pushed 689 hold buffers, 512 inverters and the clock
trunk out of the column, and global routing failed at 2,230%. Soft blockages
over the tile columns, with a sweep that moves any netlist cell left in a
channel back into the column before the clock tree, leave only flow-added
buffers and inverters in the channels (230 in the final run, no netlist cell).

Without a routing blockage on TopMetal1 over each tile, the top's TopMetal1
straps ran across the tiles. The tiles carry their own grid on TopMetal1, so
the top's straps now stop at the tile edges and join each tile from TopMetal2
through its supply pins.

The final run of that floorplan (with the 1,300 x 920 um tile) routed with no
router violations and a worst setup slack of +0.77 ns. The project's flat
timing script read setup +0.71 ns, hold +0.18 ns and 2.19 to 2.47 ns of clock
insertion to the tile flops at the slow corner, against 5.1 ns allowed.
