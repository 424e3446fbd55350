Sizing at the first synthesis
=============================

The lane count was set from the first full synthesis, as the statement of work
asks: the even value between 6 and 14 that comes nearest to 82,000 synthesized
cells. Every count below is from ``make synth`` (the synthesis script at the
slow corner with registers kept), read from ``synth_area.rpt``.

First synthesis
---------------

The first RTL, written from the first text of the specification at 12 lanes,
gave 209,085 cells and 32,376 um2 of cells and SRAMs. Each lane took 13,363
cells: the front end 3,858, the angle CORDIC 3,600, the field CORDIC 2,936 and
the fourth power 2,345. The tracker took 27,730. That is 2.5 times the plan and
well beyond the 110,000 cells that one sign-off level fits on this machine.

The arithmetic carried more bits than the outputs need. The specification's
word lengths were revised without changing any algorithm:

* the tracker's products take a 12-bit copy of the quaternion, and only the
  norm uses the 16-bit copy (tracker 27,730 to 20,223 cells in a run of the
  tracker alone);
* the fourth power keeps 12 bits after the first square and 11 after the
  second;
* the angle CORDIC works on the window sum shifted right by 4, with ten steps
  on 16 bits, and the field CORDIC with ten steps on 13 bits (phase lane 9,601
  to 5,596 cells in a run of the lane alone).

Lane count
----------

With the revised RTL as committed at the first placement:

=====  =======  ==========  ==================================
LANES  Cells    Area (um2)  Note
=====  =======  ==========  ==================================
6      92,386   15,315      in use
8      118,922  19,854      over the capacity of one level
12     163,469  27,635      the planned count
=====  =======  ==========  ==================================

The runs at 8 and 12 lanes set ``LANES`` by a parameter of the synthesis
script in a scratch copy. Six lanes come nearest to 82,000, so ``LANES`` is 6.
Throughput is then 6 symbols per cycle, 8.7 GBd, and the frame buffer has three
SRAMs per bank. The locked goal of 12 symbols per cycle cannot be met at this
lane count, and stands open in the pending list with this reason.
