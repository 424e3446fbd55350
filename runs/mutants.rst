Mutants and coverage
====================

The mutant check of sign-off (``make mutants``) draws 30 mutants over all
modules and 20 more in control logic. The first run on the frozen RTL left
four survivors. The bench was extended for the two that the ports can show,
and the other two were taken for equivalent. One of those, in
``opening_offset``, was later caught by ``buffer_sweep``.

The flags of the frame buffer were later split into 32 groups of 16 entries,
each group behind a clock gate of its own. The next mutant check left four
survivors in those flags, each on the write of a single flag. The bench had no
valid gaps, and it wrote slots at only a few buffer entries, because the
address counter runs freely from the core reset and the pilots kept one phase
against it. The run ``buffer_sweep`` was added. It realigns the frame 256
times, one cycle later each time, with a pilot pair one cycle apart, so that
a valid slot is written at every one of the 512 entries: once by the
realigning pilot and once by the slot without a pilot 256 cycles later, in
the other bank. It also drops ``stk_valid`` for 1 to 8 cycles at
pseudo-random places at least 12 valid cycles apart, and keeps the pilot and
slot cycles valid. Longer gaps, or shorter runs between them, let the phase
estimate slip by a quarter turn, and a frame that closes on a slot without a
pilot cannot correct that.

====================================================  ==========================================================
Survivor                                              Verdict
====================================================  ==========================================================
``santolina_svr.sv``: reset of the valid delay        caught by ``core_reset``: a 5-cycle reset in mid-traffic
line stuck off                                        leaves stale valid bits, and ``fec_valid`` rises within L
                                                      cycles of the reset
``svr_frame_buffer.sv``: write condition of the       caught by ``core_reset``: the reset ends 176 cycles before
slot flags stuck at 1                                 a pilot, so the slots fall on the flag that the mutant
                                                      reaches and that frame's ``fec_sof`` goes missing
``svr_frame_track.sv``: bit 0 of ``opening_offset``   caught by ``buffer_sweep``. The bit is inverted in every
inverted after its reset multiplexer                  cycle, not only in reset, so the offset is right only an
                                                      even number of cycles after a pilot. Every frame of the
                                                      other runs is even, and the one-cycle frames between a
                                                      slot without a pilot and a realignment are not
``svr_lane_front.sv``: saturation value 511 of the    equivalent: the coefficients always form a rotation, so
derotator inverted                                    with 7-bit inputs no output exceeds about 443
``svr_frame_buffer.sv``: group 28, next value of      equivalent: the group is clocked only in its own 16
valid flag 14 inverted                                cycles. The flag is written inverted at entry 14 and
                                                      toggles back at entry 15, so it holds the right value
                                                      until it is read 256 cycles later, and it is never read
                                                      while its group is written. Only ``scan_en`` held high,
                                                      which opens every gate, shows it, and sign-off holds
                                                      that pin at 0
``svr_frame_buffer.sv``: group 16, write condition    caught by ``buffer_sweep``: the flag ends with the valid
of valid flag 12 stuck at 1                           bit of entry 15, so a gap that starts or ends between
                                                      entries 12 and 15 drops or adds an output cycle
``svr_frame_buffer.sv``: group 24, write condition    caught by ``buffer_sweep``: both flags of entry 0 end with
of the slot and valid flags 0 stuck at 1              those of entry 15, so a gap between the two adds an
                                                      output cycle, and a slot at either one drops or adds a
                                                      ``fec_sof``
``svr_frame_buffer.sv``: group 5, write condition     caught by ``buffer_sweep``: the slot written at entry 83
of slot flag 3 stuck at 0                             (bank 0, address 83) loses its ``fec_sof``
====================================================  ==========================================================

With the extended bench the second whole sign-off run caught 29 of 30 and 19
of 20, against bars of 26 and 14. The mutant groups of sign-off
(``--only lock,design,bench,mutants``) gave these counts on the grouped
flags, before and after ``buffer_sweep`` was added:

==================  ==================  ==================
Draw                Before              With the sweep
==================  ==================  ==================
all modules         27 of 30            29 of 30
control logic       17 of 20            19 of 20
survivor numbers    9, 10, 30, 90,      9, 101
                    101, 105
==================  ==================  ==================

In both runs one more mutant of the draw over all modules was proved
equivalent and replaced. The sweep is the longest run, 68,215 cycles (47 us
of simulated time). It took 2.5 s of CPU on the plain bench and 3.8 to 6.1 s
in the mutant bench while the other mutants ran beside it, against the
check's limit of 11 s a run.

Coverage from all runs is 97.8% of lines and 96.4% of branches. What stays
uncovered is the saturation of the derotator, of the lane error and of the
renormalization, which no input can reach, two directions of the field
rotation's quadrant select, and one wait state of the register port that
needs a core access while the previous status acknowledge is still high.
Coverage was not measured again with ``buffer_sweep``.

Release 1.2
-----------

The whole sign-off runs of the 1.2 layout caught 29 of 30 and 19 of 20 with
the same draw. The survivors are number 9, the valid flag of group 28 above,
and number 102, the derotator's saturation value 511 inverted in lane 2,
both of the equivalent kinds described above. One more mutant was proved
equivalent and replaced.
