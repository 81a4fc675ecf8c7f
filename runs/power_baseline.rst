Power baseline of release 2.0
=============================

Release 2.1 must bring the block's logic power at least 20% under that of
release 2.0, to 29.5 mW or less. The logic power is the four chains and the
top's own cells, summed from the instance tables of sign-off's power check at
TT with the workload's activities (``clk_core`` at 1 GHz, a workload of
21,403.5 ns). The SRAM stand-ins and their allowance are left out. This
record is the baseline that every 2.1 change is measured against, and each
change names the row (B1 to B213) that it acts on.

Every figure below comes from the sign-off folders of run r27
(``spc_chain16`` and ``spc_top16``), read by ``make power-report`` and
``make power-logic`` with their default levels. The tables of the report are
abridged here where the rows repeat, and the report itself lists every gate
and register.

Power by level
--------------

===  ===============  =========  =======
row  part             instances  mW
===  ===============  =========  =======
B1   chain            1          7.742
B2   four chains      4          30.970
B3   top's own cells  840869     5.933
B4   SRAM stand-ins   17         91.255
B5   allowance        17         25.000
B6   block                       153.157
B7   logic (B2 + B3)             36.902
===  ===============  =========  =======

The block total (B6) is sign-off's 153.157 mW. Each chain counts with the
power of its own run, as sign-off counts it, and the allowance is
1.5 mW a weight SRAM and 1.0 mW for the delay-line SRAM. The logic check
fails on release 2.0, as it must::

   chain               7.742 mW  (73236 instances)
   4 chains           30.970 mW
   top's own cells     5.933 mW  (840869 instances, 21 macros left out)
   logic              36.902 mW
   limit              29.500 mW
   POWER-FAIL: logic power 36.902 mW is above 29.500 mW by 7.402 mW

Release 2.1 must therefore remove 7.402 mW. A watt saved in the chain counts
four times.

Power by kind
-------------

===  =============  ========  ========  ======  ========
row  kind           chain mW  sign-off  top mW  sign-off
===  =============  ========  ========  ======  ========
B8   clock tree     1.188     1.188     2.109   2.109
B9   sequential     3.619     3.619     1.764   1.764
B10  combinational  2.935     2.935     2.060   2.060
B11  internal       4.833     4.833     92.068  92.068
B12  switching      2.894     2.894     2.898   2.898
B13  leakage        0.015     0.015     2.222   2.222
===  =============  ========  ========  ======  ========

Every kind agrees with sign-off's figure to the third decimal, and the report
fails if any is more than 1% off. The clock tree is every cell with an output
that carries a clock and is not a register. Internal, switching and leakage
power at the top include the SRAM stand-ins (91.255 mW, nearly all internal).

Power by module
---------------

A cell belongs to a module only when its instance name carries a
hierarchical path. That holds for flops and clock gates, and a gate counts
with the module that holds it. Synthesis flattens the logic, so the
combinational cells, the clock buffers, the repair and hold buffers and the
port buffers have no module name. They are listed apart by the letters their
names begin with and given to no module. Generate copies are summed in one
row.

Chain (module rows 3.639 mW, the rest 4.103 mW):

===  =========================================  ======  =====  =======  =====  =======  =====
row  module                                     copies  flops  flop mW  gates  gate mW  mW
===  =========================================  ======  =====  =======  =====  =======  =====
B14  ``g_lane[*].u_fir_lane``                   4       580    1.029    4      0.006    1.035
B15  ``g_lane[*].u_lms_lane``                   4       432    0.843    4      0.007    0.850
B16  ``u_canceller``                            1       74     0.046    2      0.002    0.048
B17  ``u_chain_regs``                           1       129    0.046    3      0.001    0.047
B18  ``u_core_reset``                           1       2      0.003    0      0.000    0.003
B19  ``u_ref_window``                           1       217    0.083    1      0.001    0.084
B20  ``u_rx_capture``                           1       66     0.064    0      0.000    0.064
B21  ``u_rx_fifo``                              1       311    0.232    0      0.000    0.232
B22  ``u_rx_fifo.g_drop_gray_sync[*].u_sync``   16      32     0.039    0      0.000    0.039
B23  ``u_rx_fifo.g_read_gray_sync[*].u_sync``   4       8      0.005    0      0.000    0.005
B24  ``u_rx_fifo.g_write_gray_sync[*].u_sync``  4       8      0.010    0      0.000    0.010
B25  ``u_rx_fifo.u_read_echo_sync``             1       2      0.002    0      0.000    0.002
B26  ``u_rx_fifo.u_read_flag_sync``             1       2      0.001    0      0.000    0.001
B27  ``u_rx_fifo.u_write_echo_sync``            1       2      0.001    0      0.000    0.001
B28  ``u_rx_fifo.u_write_flag_sync``            1       2      0.002    0      0.000    0.002
B29  ``u_rx_reset``                             1       2      0.001    0      0.000    0.001
B30  ``u_weight_pipe``                          1       613    1.211    2      0.003    1.215
===  =========================================  ======  =====  =======  =====  =======  =====

===  =======================================  =====  ==================  =====
row  name begins with                         cells  kind                mW
===  =======================================  =====  ==================  =====
B48  ``flat logic``                           9871   combinational       2.292
B49  ``clkbuf``                               142    clock               1.168
B50  ``rebuffer``                             483    combinational       0.225
B51  ``output``                               404    combinational       0.203
B52  ``input``                                328    combinational       0.116
B53  ``hold``                                 775    combinational       0.090
B54  ``lane``                                 35     combinational       0.008
B55  ``spare``, ``FILLER``, ``PHY``, ``TAP``  58700  fill, taps, spares  0.000
===  =======================================  =====  ==================  =====

Top (module rows 1.763 mW, the rest 4.170 mW):

===  ==========================================  ======  =====  =======  =====  =======  =====
row  module                                      copies  flops  flop mW  gates  gate mW  mW
===  ==========================================  ======  =====  =======  =====  =======  =====
B31  ``u_cfg_reset``                             1       2      0.001    0      0.000    0.001
B32  ``u_core_reset``                            1       2      0.002    0      0.000    0.002
B33  ``u_delay_line``                            1       79     0.043    2      0.002    0.045
B34  ``u_delay_line.gen_stage[*]``               4       532    0.671    0      0.000    0.671
B35  ``u_delay_line.gen_stage[*].gen_entry[*]``  16      512    0.017    16     0.006    0.023
B36  ``u_out0``                                  1       37     0.045    0      0.000    0.045
B37  ``u_out1``                                  1       37     0.045    0      0.000    0.045
B38  ``u_out2``                                  1       37     0.046    0      0.000    0.046
B39  ``u_out3``                                  1       37     0.046    0      0.000    0.046
B40  ``u_rate_loop``                             1       412    0.507    0      0.000    0.507
B41  ``u_ref_gen``                               1       93     0.141    0      0.000    0.141
B42  ``u_ref_gen.u_agg_sync``                    1       3      0.005    0      0.000    0.005
B43  ``u_reg_port``                              1       210    0.182    0      0.000    0.182
B44  ``u_reg_port.u_acknowledge_sync``           1       2      0.001    0      0.000    0.001
B45  ``u_reg_port.u_core_reset_sync``            1       2      0.001    0      0.000    0.001
B46  ``u_reg_port.u_request_reset_sync``         1       2      0.001    0      0.000    0.001
B47  ``u_reg_port.u_request_sync``               1       2      0.002    0      0.000    0.002
===  ==========================================  ======  =====  =======  =====  =======  =====

===  ====================================================================  ======  ====================  =====
row  name begins with                                                      cells   kind                  mW
===  ====================================================================  ======  ====================  =====
B56  ``clkbuf``                                                            224     clock                 1.875
B57  ``rebuffer``                                                          6437    combinational         1.728
B58  ``flat logic``                                                        5884    combinational         0.234
B59  ``clk``                                                               32      clock                 0.220
B60  ``hold``                                                              714     combinational         0.081
B61  ``rx``                                                                36      clock, combinational  0.021
B62  ``out``                                                               4       sequential            0.005
B63  ``ref``                                                               1       sequential            0.001
B64  ``loop``                                                              1       sequential            0.001
B65  ``line``                                                              1       sequential            0.001
B66  ``max``, ``port``, ``load``, ``spare``, ``FILLER``, ``PHY``, ``TAP``  825516  fill, taps, spares    0.000
===  ====================================================================  ======  ====================  =====

At the top, the repair buffers (B57, 1.728 mW) cost as much as the flops of
every module together.

Registers by power
------------------

The ten registers with the most flop power at each level, with generate
copies summed:

===  ==================================  ======  ====  =====  ================================
row  register                            copies  bits  mW     gate
===  ==================================  ======  ====  =====  ================================
B67  ``u_weight_pipe.weight``            1       256   0.581  u_weight_pipe.u_read_gate
B68  ``u_weight_pipe.wt_wdata``          1       256   0.488  u_weight_pipe.u_write_gate
B69  ``g_lane[*].u_lms_lane.step_q``     4       128   0.263  g_lane[*].u_lms_lane.u_lane_gate
B70  ``g_lane[*].u_lms_lane.step_i``     4       128   0.262  g_lane[*].u_lms_lane.u_lane_gate
B71  ``g_lane[*].u_fir_lane.acc_i``      4       104   0.193  g_lane[*].u_fir_lane.u_lane_gate
B72  ``g_lane[*].u_fir_lane.acc_q``      4       104   0.191  g_lane[*].u_fir_lane.u_lane_gate
B73  ``g_lane[*].u_fir_lane.high_q``     4       80    0.156  g_lane[*].u_fir_lane.u_lane_gate
B74  ``g_lane[*].u_fir_lane.high_i``     4       80    0.152  g_lane[*].u_fir_lane.u_lane_gate
B75  ``g_lane[*].u_lms_lane.product_i``  4       64    0.123  g_lane[*].u_lms_lane.u_lane_gate
B76  ``g_lane[*].u_fir_lane.low_i``      4       80    0.120  g_lane[*].u_fir_lane.u_lane_gate
===  ==================================  ======  ====  =====  ================================

===  =========================================  ======  ====  =====  ====
row  register                                   copies  bits  mW     gate
===  =========================================  ======  ====  =====  ====
B77  ``u_delay_line.gen_stage[*].stage_phase``  4       48    0.079  none
B78  ``u_delay_line.gen_stage[*].lost_total``   4       64    0.078  none
B79  ``u_rate_loop.window_sum``                 1       48    0.058  none
B80  ``u_delay_line.gen_stage[*].target``       4       40    0.048  none
B81  ``u_delay_line.gen_stage[*].shown_prev``   4       40    0.048  none
B82  ``u_delay_line.gen_stage[*].stage_count``  4       40    0.047  none
B83  ``u_delay_line.gen_stage[*].shown``        4       40    0.047  none
B84  ``u_delay_line.gen_stage[*].index``        4       40    0.047  none
B85  ``u_rate_loop.window_total``               1       36    0.044  none
B86  ``u_rate_loop.rounded``                    1       36    0.044  none
===  =========================================  ======  ====  =====  ====

Clock gates
-----------

Each gate was traced from its ``GCLK`` output through the clock buffers to
the ``CLK`` pins of its flops. The open share is the gate's ``GCLK``
transitions over its ``CLK`` transitions. The copies of a gate have the
same share and the same flop count to the digits shown.

====  =======================================================  ======  =====  ======  ===============================================================================================
row   gate                                                     copies  flops  open    registers behind
====  =======================================================  ======  =====  ======  ===============================================================================================
B195  ``g_lane[*].u_fir_lane.u_lane_gate``                     4       145    0.9772  ``acc_i``, ``acc_q``, ``high_i``, ``high_q``, ``low_i``, ``low_q``, ``restart``, ``tap_digits``
B196  ``g_lane[*].u_lms_lane.u_lane_gate``                     4       108    0.9509  ``product_i``, ``product_q``, ``step_i``, ``step_q``, ``tap_digits``
B197  ``u_canceller.u_result_gate``                            1       48     0.2334  ``error_i``, ``error_q``, ``out_i``, ``out_q``
B198  ``u_canceller.u_sample_gate``                            1       24     0.2315  ``sample_i``, ``sample_q``
B199  ``u_chain_regs.u_control_gate``                          1       16     0.0021  ``chain_enable``, ``ctrl_adapt``, ``ctrl_mu``, ``ref_delay``
B200  ``u_chain_regs.u_request_gate``                          1       43     0.0002  ``request_addr``, ``request_data``, ``request_we``
B201  ``u_chain_regs.u_response_gate``                         1       32     0.0022  ``cfg_rdata``
B202  ``u_ref_window.u_window_gate``                           1       216    0.2334  ``window``
B203  ``u_weight_pipe.u_read_gate``                            1       256    0.9771  ``weight``
B204  ``u_weight_pipe.u_write_gate``                           1       288    0.9288  ``wt_waddr``, ``wt_wdata``, ``wt_wmask``
B205  ``u_delay_line.gen_stage[*].gen_entry[*].u_entry_gate``  16      32     0.0173  ``value``
B206  ``u_delay_line.u_pack_gate``                             1       24     0.2472  ``pack``
B207  ``u_delay_line.u_word_gate``                             1       32     0.0633  ``write_word``
====  =======================================================  ======  =====  ======  ===============================================================================================

Rows B195 to B204 are in the chain and B205 to B207 at the top. The lane
gates and the weight pipe's gates, which hold 1,556 of the chain's 2,482
flops, are open in 93% to 98% of the cycles.

Gating efficiency
-----------------

The share of flop-cycles gated is 1 - (sum of the flops' clock rates) /
(flops x root clock rate). The 28 spare flops of the chain and the 36 of the
top have their clock pins tied off and are left out.

====  =========================================  =====  =============  ============
row   module                                     flops  behind a gate  cycles gated
====  =========================================  =====  =============  ============
B95   ``g_lane[*].u_fir_lane``                   580    580            0.023
B96   ``g_lane[*].u_lms_lane``                   432    432            0.049
B97   ``u_canceller``                            74     72             0.746
B98   ``u_chain_regs``                           129    91             0.705
B99   ``u_core_reset``                           2      0              0.000
B100  ``u_ref_window``                           217    216            0.763
B101  ``u_rx_capture``                           66     0              0.000
B102  ``u_rx_fifo``                              311    0              0.000
B103  ``u_rx_fifo.g_drop_gray_sync[*].u_sync``   32     0              0.000
B104  ``u_rx_fifo.g_read_gray_sync[*].u_sync``   8      0              0.000
B105  ``u_rx_fifo.g_write_gray_sync[*].u_sync``  8      0              0.000
B106  ``u_rx_fifo.u_read_echo_sync``             2      0              0.000
B107  ``u_rx_fifo.u_read_flag_sync``             2      0              0.000
B108  ``u_rx_fifo.u_write_echo_sync``            2      0              0.000
B109  ``u_rx_fifo.u_write_flag_sync``            2      0              0.000
B110  ``u_rx_reset``                             2      0              0.000
B111  ``u_weight_pipe``                          613    544            0.043
B112  all flops                                  2482   1935           0.161
====  =========================================  =====  =============  ============

====  ==========================================  =====  =============  ============
row   module                                      flops  behind a gate  cycles gated
====  ==========================================  =====  =============  ============
B113  ``(no module)``                             7      0              0.000
B114  ``u_cfg_reset``                             2      0              0.000
B115  ``u_core_reset``                            2      0              0.000
B116  ``u_delay_line``                            79     56             0.608
B117  ``u_delay_line.gen_stage[*]``               532    0              0.000
B118  ``u_delay_line.gen_stage[*].gen_entry[*]``  512    512            0.983
B119  ``u_out0``                                  37     0              0.000
B120  ``u_out1``                                  37     0              0.000
B121  ``u_out2``                                  37     0              0.000
B122  ``u_out3``                                  37     0              0.000
B123  ``u_rate_loop``                             412    0              0.000
B124  ``u_ref_gen``                               93     0              0.000
B125  ``u_ref_gen.u_agg_sync``                    3      0              0.000
B126  ``u_reg_port``                              210    0              0.000
B127  ``u_reg_port.u_acknowledge_sync``           2      0              0.000
B128  ``u_reg_port.u_core_reset_sync``            2      0              0.000
B129  ``u_reg_port.u_request_reset_sync``         2      0              0.000
B130  ``u_reg_port.u_request_sync``               2      0              0.000
B131  all flops                                   2008   568            0.284
====  ==========================================  =====  =============  ============

Clock trees
-----------

The trees were traced from each clock port through buffers, inverters and
gates to the flops and macro pins. The traced cells are exactly sign-off's
clock kind at both levels (158 and 278 cells). Levels count the buffers and
inverters between the port and a sink. At the top, the chains' clock pins
are sinks at level 4, the weight SRAMs' clock pins at level 8 and the
delay-line SRAM's at level 10, and the top's flops lie 10 to 12 levels down.

===  ============  ========  =====  =======  =====  ======  =====
row  clock         edges/s   sinks  buffers  gates  levels  mW
===  ============  ========  =====  =======  =====  ======  =====
B87  ``clk_core``  2e+09     2165   119      16     4-5     1.088
B88  ``rx_fclk``   9.83e+08  317    23       0      3-3     0.100
===  ============  ========  =====  =======  =====  ======  =====

===  ============  ========  =====  =======  =====  ======  =====
row  clock         edges/s   sinks  buffers  gates  levels  mW
===  ============  ========  =====  =======  =====  ======  =====
B89  ``clk_core``  2e+09     1956   249      18     4-12    2.082
B90  ``rx_fclk0``  9.83e+08  1      1        0      1-1     0.002
B91  ``rx_fclk1``  9.83e+08  1      1        0      1-1     0.002
B92  ``rx_fclk2``  9.83e+08  1      1        0      1-1     0.002
B93  ``rx_fclk3``  9.83e+08  1      1        0      1-1     0.002
B94  ``cfg_clk``   5e+08     89     7        0      3-3     0.021
===  ============  ========  =====  =======  =====  ======  =====

The chain's trees contain 63 ``BUFx12_ASAP7_75t_R``, 63 ``BUFx8_ASAP7_75t_R``
and 16 ``BUFx4_ASAP7_75t_R`` besides the 16 gates. The top's contain 171
``BUFx12f_ASAP7_75t_R``, 54 ``BUFx4_ASAP7_75t_R``, 26 ``BUFx8_ASAP7_75t_R``, 6
``BUFx6f_ASAP7_75t_R``, 2 ``BUFx16f_ASAP7_75t_R`` and 1 ``BUFx2_ASAP7_75t_R``
besides the 18 gates. The ``BUFx12f`` cells alone draw 1.798 mW of the top's
2.109 mW.

Flops that load in fewer than a quarter of their cycles
-------------------------------------------------------

Loads per cycle are a flop's output transitions over the cycles at its own
clock pin, averaged over every bit of the register, and the power is that of
the low bits alone. In the chain 1,384 of 2,482 flops load in fewer than a
quarter of their cycles (1.344 mW of flop power), and at the top 1,878 of
2,008 (1.627 mW). Of these, 483 in the chain (0.422 mW) and 1,378 at the
top (1.604 mW) sit behind no gate.
Rows under 0.015 mW are summed in the last row of each table.

====  ==============================================  ====  ========  ===========  ================================  ======
row   register                                        bits  low bits  loads/cycle  gate                              low mW
====  ==============================================  ====  ========  ===========  ================================  ======
B132  ``g_lane[*].u_fir_lane.low_i``                  80    80        0.157        g_lane[*].u_fir_lane.u_lane_gate  0.120
B133  ``g_lane[*].u_fir_lane.low_q``                  80    80        0.154        g_lane[*].u_fir_lane.u_lane_gate  0.120
B134  ``u_rx_fifo.storage``                           192   192       0.030        none                              0.110
B135  ``g_lane[*].u_fir_lane.acc_q``                  104   48        0.286        g_lane[*].u_fir_lane.u_lane_gate  0.076
B136  ``g_lane[*].u_fir_lane.tap_digits``             48    44        0.188        g_lane[*].u_fir_lane.u_lane_gate  0.073
B137  ``u_ref_window.window``                         216   198       0.196        u_ref_window.u_window_gate        0.069
B138  ``g_lane[*].u_lms_lane.tap_digits``             48    44        0.190        g_lane[*].u_lms_lane.u_lane_gate  0.067
B139  ``g_lane[*].u_fir_lane.acc_i``                  104   36        0.294        g_lane[*].u_fir_lane.u_lane_gate  0.058
B140  ``u_weight_pipe.weight``                        256   43        0.469        u_weight_pipe.u_read_gate         0.055
B141  ``g_lane[*].u_lms_lane.step_i``                 128   40        0.464        g_lane[*].u_lms_lane.u_lane_gate  0.053
B142  ``g_lane[*].u_lms_lane.step_q``                 128   40        0.462        g_lane[*].u_lms_lane.u_lane_gate  0.053
B143  ``u_weight_pipe.wt_wdata``                      256   43        0.478        u_weight_pipe.u_write_gate        0.049
B144  ``u_rx_fifo.g_drop_gray_sync[*].u_sync.stage``  32    32        0.000        none                              0.039
B145  ``g_lane[*].u_lms_lane.product_i``              64    24        0.424        g_lane[*].u_lms_lane.u_lane_gate  0.033
B146  ``g_lane[*].u_lms_lane.product_q``              64    24        0.421        g_lane[*].u_lms_lane.u_lane_gate  0.033
B147  ``u_rx_fifo.rdata``                             24    24        0.149        none                              0.033
B148  ``u_rx_fifo.drops``                             16    16        0.000        none                              0.019
B149  ``u_weight_pipe.wt_raddr``                      24    16        0.244        none                              0.019
B150  ``u_rx_fifo.drop_gray_read``                    16    16        0.000        none                              0.019
B151  ``u_chain_regs.drops_seen``                     16    16        0.000        none                              0.019
B152  ``u_chain_regs.slips``                          16    16        0.000        none                              0.019
B153  ``u_weight_pipe.wt_waddr``                      24    16        0.250        u_weight_pipe.u_write_gate        0.018
B154  59 other registers                              494   296                                                      0.188
====  ==============================================  ====  ========  ===========  ================================  ======

====  ==========================================  ====  ========  ===========  ====  ======
row   register                                    bits  low bits  loads/cycle  gate  low mW
====  ==========================================  ====  ========  ===========  ====  ======
B155  ``u_delay_line.gen_stage[*].lost_total``    64    64        0.000        none  0.078
B156  ``u_rate_loop.window_sum``                  48    48        0.000        none  0.058
B157  ``u_delay_line.gen_stage[*].target``        40    40        0.049        none  0.048
B158  ``u_delay_line.gen_stage[*].shown_prev``    40    40        0.049        none  0.048
B159  ``u_delay_line.gen_stage[*].stage_count``   40    40        0.049        none  0.047
B160  ``u_delay_line.gen_stage[*].shown``         40    40        0.049        none  0.047
B161  ``u_delay_line.gen_stage[*].index``         40    40        0.049        none  0.047
B162  ``u_delay_line.gen_stage[*].stage_phase``   48    32        0.312        none  0.044
B163  ``u_rate_loop.window_total``                36    36        0.000        none  0.044
B164  ``u_rate_loop.rounded``                     36    36        0.000        none  0.044
B165  ``u_delay_line.gen_stage[*].shown_sample``  32    32        0.059        none  0.041
B166  ``u_reg_port.read_data``                    32    32        0.000        none  0.039
B167  ``u_reg_port.scratch``                      32    32        0.000        none  0.039
B168  ``u_reg_port.transfer_wdata``               32    32        0.000        none  0.039
B169  ``u_rate_loop.steer_error``                 29    29        0.000        none  0.036
B170  ``u_delay_line.gen_stage[*].head``          32    32        0.015        none  0.036
B171  ``u_rate_loop.block_sum``                   28    28        0.000        none  0.034
B172  ``u_rate_loop.set_point``                   28    28        0.000        none  0.034
B173  ``u_rate_loop.integral``                    28    28        0.000        none  0.034
B174  ``u_rate_loop.rate``                        27    27        0.000        none  0.033
B175  ``u_rate_loop.correction``                  26    26        0.000        none  0.032
B176  ``u_ref_gen.accumulator``                   28    24        0.134        none  0.031
B177  ``u_delay_line.gen_stage[*].space``         24    24        0.077        none  0.030
B178  ``u_rate_loop.window_count``                21    21        0.000        none  0.025
B179  ``u_delay_line.gen_stage[*].run``           20    20        0.002        none  0.024
B180  ``u_delay_line.gen_stage[*].gap``           28    20        0.205        none  0.024
B181  ``u_rate_loop.error``                       17    17        0.000        none  0.021
B182  ``u_out2.out_i``                            16    16        0.066        none  0.020
B183  ``u_out3.out_q``                            16    16        0.066        none  0.020
B184  ``u_out2.out_q``                            16    16        0.065        none  0.020
B185  ``u_out3.out_i``                            16    16        0.067        none  0.019
B186  ``u_out1.out_i``                            16    16        0.065        none  0.019
B187  ``u_out1.out_q``                            16    16        0.065        none  0.019
B188  ``u_rate_loop.frequency``                   15    15        0.000        none  0.019
B189  ``u_out0.out_i``                            16    16        0.065        none  0.019
B190  ``u_out0.out_q``                            16    16        0.065        none  0.019
B191  ``u_rate_loop.held``                        15    15        0.000        none  0.018
B192  ``u_delay_line.gen_stage[*].fill``          12    12        0.000        none  0.015
B193  ``u_rate_loop.block_count``                 12    12        0.000        none  0.015
B194  82 other registers                          912   828                          0.351
====  ==========================================  ====  ========  ===========  ====  ======

SRAM stand-ins
--------------

The stand-ins' Liberty (``fakeregfile_64x64`` for the 16 weight SRAMs,
``fakeram7_256x32`` for the delay line) states these internal power groups,
with the same energy for rise and fall and at both slews of the table:

====  =====================  ================================================================  ==================================  ===========
row   cell                   pins                                                              when                                energy (pJ)
====  =====================  ================================================================  ==================================  ===========
B208  ``fakeregfile_64x64``  ``rclk``, ``wclk``                                                always                              1.345
B209  ``fakeregfile_64x64``  ``wen_in``, ``ren_in``, ``raddr_in``, ``waddr_in``, ``wmask_in``  always                              0.013
B210  ``fakeregfile_64x64``  ``wdata_in``                                                      ``(! (wen_in) )`` and ``(wen_in)``  0.013
B211  ``fakeram7_256x32``    ``clk``                                                           always                              1.345
B212  ``fakeram7_256x32``    ``we_in``, ``ce_in``, ``addr_in``                                 always                              0.013
B213  ``fakeram7_256x32``    ``wd_in``                                                         ``(! (we_in) )`` and ``(we_in)``    0.013
====  =====================  ================================================================  ==================================  ===========

The values are in pJ as the power check reads them. Each weight SRAM
has 4e9 clock edges/s on ``rclk`` and ``wclk`` together, and 4e9 x 1.345 pJ
is its 5.380 mW of internal power in the table. The delay-line SRAM has 2e9
edges/s on ``clk``, which is 2.690 mW of its 2.695 mW. Leakage is 128.9 uW
a cell whatever the pins do.

An idle cycle (enables low) costs exactly as much as an active one, so the
difference is 0 pJ an edge. The clock pins have no when-condition, and the
only when-conditions, on the write data, carry the same 0.013 for either
state of the enable. In this model the stand-ins' power falls only with
fewer clock edges at their clock pins. That power is outside the logic
figure.

Checks
------

``make power-selftest`` runs each check once on a damaged copy of the
chain's files, and every damaged input failed as it must:

=====================================  ===========================================================================
damage                                 message
=====================================  ===========================================================================
activity file removed                  ``activity/activity.tcl: missing``
``leakage_w`` column renamed           ``power/instances.tsv: missing column leakage_w``
a line added to the activity file      ``activity/activity.tcl:11: cannot parse 'set ::so::scale 2'``
an instance row cut short              ``power/instances.tsv:100: cannot parse ...``
sign-off clock power raised by 2%      ``clock tree 1.188 mW, sign-off 1.212 mW``
top instance table missing (logic)     ``power/instances.tsv: missing``
=====================================  ===========================================================================

The activities come from a run without cell delays, so glitch power is not
in any figure here, as sign-off notes. The chains' own trees and cells are
counted in the chain rows and not traced again at the top. The stand-ins'
allowance (B5) is taken from the limits file and is not a measured figure.
