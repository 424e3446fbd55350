Mutants and coverage
====================

The mutant check of sign-off (``make mutants``) draws 30 mutants over all
modules and 20 more in control logic. The first run on the frozen RTL left
four survivors. The bench was extended for the two that the ports can show,
and the other two cannot be shown by any input.

====================================================  ==========================================================
Survivor                                              Verdict
====================================================  ==========================================================
``santolina_svr.sv``: reset of the valid delay        caught by ``core_reset``: a 5-cycle reset in mid-traffic
line stuck off                                        leaves stale valid bits, and ``fec_valid`` rises within L
                                                      cycles of the reset
``svr_frame_buffer.sv``: write condition of the       caught by ``core_reset``: the reset ends 176 cycles before
slot flags stuck at 1                                 a pilot, so the slots fall on the flag that the mutant
                                                      reaches and that frame's ``fec_sof`` goes missing
``svr_frame_track.sv``: bit 0 of the reset value of   equivalent: the first slot after a reset always has a
``opening_offset`` inverted                           pilot, which loads the offset before anything reads it
``svr_lane_front.sv``: saturation value 511 of the    equivalent: the coefficients always form a rotation, so
derotator inverted                                    with 7-bit inputs no output exceeds about 443
====================================================  ==========================================================

With the extended bench the second whole sign-off run caught 29 of 30 and 19
of 20, against bars of 26 and 14. Coverage from all runs is 97.8% of lines
and 96.4% of branches. What stays uncovered is the saturation of the
derotator, of the lane error and of the renormalization, which no input can
reach, two directions of the field rotation's quadrant select, and one wait
state of the register port that needs a core access while the previous status
acknowledge is still high.
