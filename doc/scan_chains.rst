.. ==========================================================================
.. scan_chains.rst : scan chain map, written by verify/scan_chain_map.py
.. ==========================================================================

======================
Llanes-PSP Scan Chains
======================

1. Chains
=========

``llanes_psp`` has 218 scan chains, each from one bit of ``scan_in`` to
the same bit of ``scan_out``. A chain holds the scan flops of one clock
and shifts while ``test_mode`` and ``scan_en`` are both 1. The kit's
scan flop has only an inverted output, so every flop inverts, and a
chain of odd length returns its input inverted at ``scan_out``.

Every engine contains the same 26 chains. Chain ``k`` of instance
``u_engineE`` is top chain ``26E + k``, on the top ports
``scan_in[26E + k]`` and ``scan_out[26E + k]``. The spine's own chains
take bits 208 to 217.

The table below gives the chain counts and lengths.

==============  ======  ==========  ==================
Level           Chains  Length      Flops
==============  ======  ==========  ==================
``psp_engine``  26      288 to 289  7,498 per instance
``llanes_psp``  10      63 to 300   2,760
Whole block     218     63 to 300   62,744
==============  ======  ==========  ==================

2. Engine Chains
================

The table below lists the chains of ``psp_engine`` with the engine's own
port names. Flop names are instance names in the engine netlist.

=====  ==============  =====  ======  ===================================================================  ===================================================================  ===============  ================
Chain  Level           Clock  Length  First flop                                                           Last flop                                                            scan_in          scan_out
=====  ==============  =====  ======  ===================================================================  ===================================================================  ===============  ================
0      ``psp_engine``  clk    288     ``u_capture.in_data_q[18]$_DFFE_PP_``                                ``u_capture.in_data_q[25]$_DFFE_PP_``                                ``scan_in[0]``   ``scan_out[0]``
1      ``psp_engine``  clk    288     ``u_capture.in_data_q[39]$_DFFE_PP_``                                ``u_capture.in_data_q[67]$_DFFE_PP_``                                ``scan_in[1]``   ``scan_out[1]``
2      ``psp_engine``  clk    289     ``u_capture.in_data_q[54]$_DFFE_PP_``                                ``u_capture.in_data_q[64]$_DFFE_PP_``                                ``scan_in[2]``   ``scan_out[2]``
3      ``psp_engine``  clk    288     ``u_capture.in_data_q[80]$_DFFE_PP_``                                ``u_capture.in_data_q[79]$_DFFE_PP_``                                ``scan_in[3]``   ``scan_out[3]``
4      ``psp_engine``  clk    288     ``u_capture.in_data_q[76]$_DFFE_PP_``                                ``u_core.u_metric_file.g_bank[1].g_group[11].state_q[92]$_DFF_P_``   ``scan_in[4]``   ``scan_out[4]``
5      ``psp_engine``  clk    289     ``u_core.u_metric_file.g_bank[1].g_group[13].state_q[92]$_DFF_P_``   ``u_core.u_metric_file.g_bank[0].g_group[4].state_q[81]$_DFF_P_``    ``scan_in[5]``   ``scan_out[5]``
6      ``psp_engine``  clk    288     ``u_core.u_metric_file.g_bank[1].g_group[12].state_q[81]$_DFF_P_``   ``u_core.u_metric_file.g_bank[1].g_group[1].state_q[103]$_DFF_P_``   ``scan_in[6]``   ``scan_out[6]``
7      ``psp_engine``  clk    289     ``u_core.u_metric_file.g_bank[1].g_group[13].state_q[103]$_DFF_P_``  ``bist_active_q$_DFF_P_``                                            ``scan_in[7]``   ``scan_out[7]``
8      ``psp_engine``  clk    288     ``bist_addr_q[0]$_DFF_P_``                                           ``u_core.u_metric_file.g_bank[1].g_group[1].state_q[1]$_DFF_P_``     ``scan_in[8]``   ``scan_out[8]``
9      ``psp_engine``  clk    288     ``u_output.first_pair_q[5]$_DFFE_PP_``                               ``u_output.out_data[9]$_DFFE_PP_``                                   ``scan_in[9]``   ``scan_out[9]``
10     ``psp_engine``  clk    289     ``u_output.first_pair_q[8]$_DFFE_PP_``                               ``u_output.out_data[8]$_DFFE_PP_``                                   ``scan_in[10]``  ``scan_out[10]``
11     ``psp_engine``  clk    288     ``u_output.out_data[43]$_DFFE_PP_``                                  ``u_output.out_data[4]$_DFFE_PP_``                                   ``scan_in[11]``  ``scan_out[11]``
12     ``psp_engine``  clk    289     ``u_output.first_pair_q[4]$_DFFE_PP_``                               ``u_output.out_data[14]$_DFFE_PP_``                                  ``scan_in[12]``  ``scan_out[12]``
13     ``psp_engine``  clk    288     ``u_output.out_data[42]$_DFFE_PP_``                                  ``u_output.out_data[12]$_DFFE_PP_``                                  ``scan_in[13]``  ``scan_out[13]``
14     ``psp_engine``  clk    288     ``u_output.out_data[19]$_DFFE_PP_``                                  ``u_output.out_data[23]$_DFFE_PP_``                                  ``scan_in[14]``  ``scan_out[14]``
15     ``psp_engine``  clk    289     ``u_output.out_data[27]$_DFFE_PP_``                                  ``u_output.out_data[31]$_DFFE_PP_``                                  ``scan_in[15]``  ``scan_out[15]``
16     ``psp_engine``  clk    288     ``u_output.out_data[20]$_DFFE_PP_``                                  ``u_output.out_data[60]$_DFFE_PP_``                                  ``scan_in[16]``  ``scan_out[16]``
17     ``psp_engine``  clk    288     ``u_output.out_data[48]$_DFFE_PP_``                                  ``u_output.out_data[62]$_DFFE_PP_``                                  ``scan_in[17]``  ``scan_out[17]``
18     ``psp_engine``  clk    289     ``u_output.out_data[67]$_DFFE_PP_``                                  ``u_output.out_data[68]$_DFFE_PP_``                                  ``scan_in[18]``  ``scan_out[18]``
19     ``psp_engine``  clk    288     ``u_output.out_data[70]$_DFFE_PP_``                                  ``u_output.out_data[71]$_DFFE_PP_``                                  ``scan_in[19]``  ``scan_out[19]``
20     ``psp_engine``  clk    289     ``u_core.u_metric_file.g_bank[0].g_group[4].state_q[19]$_DFF_P_``    ``u_core.u_metric_file.g_bank[1].g_group[13].state_q[45]$_DFF_P_``   ``scan_in[20]``  ``scan_out[20]``
21     ``psp_engine``  clk    288     ``rst_n_q$_DFF_P_``                                                  ``u_core.u_metric_file.g_bank[1].g_group[12].state_q[102]$_DFF_P_``  ``scan_in[21]``  ``scan_out[21]``
22     ``psp_engine``  clk    288     ``u_core.u_metric_file.g_bank[1].g_group[1].state_q[101]$_DFF_P_``   ``u_core.u_metric_file.g_bank[1].g_group[5].state_q[101]$_DFF_P_``   ``scan_in[22]``  ``scan_out[22]``
23     ``psp_engine``  clk    289     ``u_core.u_metric_file.g_bank[1].g_group[6].state_q[18]$_DFF_P_``    ``u_core.u_metric_file.g_bank[1].g_group[12].state_q[97]$_DFF_P_``   ``scan_in[23]``  ``scan_out[23]``
24     ``psp_engine``  clk    288     ``u_core.u_metric_file.g_bank[0].g_group[2].state_q[97]$_DFF_P_``    ``u_core.u_metric_file.g_bank[0].g_group[0].state_q[94]$_DFF_P_``    ``scan_in[24]``  ``scan_out[24]``
25     ``psp_engine``  clk    289     ``u_core.u_metric_file.g_bank[1].g_group[15].state_q[18]$_DFF_P_``   ``u_core.u_metric_file.g_bank[0].g_group[11].state_q[18]$_DFF_P_``   ``scan_in[25]``  ``scan_out[25]``
=====  ==============  =====  ======  ===================================================================  ===================================================================  ===============  ================

3. Spine Chains
===============

The table below lists the spine's chains with the top's port names.
Their clocks are ``clk`` and ``pclk``.

=====  ==============  =====  ======  ================================================  ================================================  ================  =================
Chain  Level           Clock  Length  First flop                                        Last flop                                         scan_in           scan_out
=====  ==============  =====  ======  ================================================  ================================================  ================  =================
208    ``llanes_psp``  clk    299     ``u_skid_buffer.entry_data[1][0]$_DFFE_PP_``      ``u_collector.out_data_q[3]$_DFFE_PP_``           ``scan_in[208]``  ``scan_out[208]``
209    ``llanes_psp``  clk    300     ``g_row[0].u_stage.up_in_start_q[0]$_DFF_P_``     ``u_collector.fifo[5][17]$_DFFE_PP_``             ``scan_in[209]``  ``scan_out[209]``
210    ``llanes_psp``  clk    300     ``u_collector.fifo[12][17]$_DFFE_PP_``            ``u_collector.fifo[12][14]$_DFFE_PP_``            ``scan_in[210]``  ``scan_out[210]``
211    ``llanes_psp``  clk    299     ``g_row[0].u_stage.up_in_valid_q[0]$_DFF_P_``     ``u_collector.fifo[12][2]$_DFFE_PP_``             ``scan_in[211]``  ``scan_out[211]``
212    ``llanes_psp``  clk    300     ``u_collector.fifo[12][21]$_DFFE_PP_``            ``u_collector.fifo[13][39]$_DFFE_PP_``            ``scan_in[212]``  ``scan_out[212]``
213    ``llanes_psp``  clk    300     ``g_row[0].u_stage.down_bist_fail_q[3]$_DFF_P_``  ``g_row[0].u_stage.down_in_credit_q[0]$_DFF_P_``  ``scan_in[213]``  ``scan_out[213]``
214    ``llanes_psp``  clk    299     ``g_row[0].u_stage.up_out_req_q[0]$_DFF_P_``      ``g_row[0].u_stage.up_in_valid_q[2]$_DFF_P_``     ``scan_in[214]``  ``scan_out[214]``
215    ``llanes_psp``  clk    300     ``g_row[0].u_stage.up_in_valid_q[4]$_DFF_P_``     ``g_row[0].u_stage.up_in_start_q[4]$_DFF_P_``     ``scan_in[215]``  ``scan_out[215]``
216    ``llanes_psp``  clk    300     ``g_row[0].u_stage.down_out_block_q[4]$_DFF_P_``  ``g_row[0].u_stage.down_out_block_q[2]$_DFF_P_``  ``scan_in[216]``  ``scan_out[216]``
217    ``llanes_psp``  pclk   63      ``u_apb_regs.paddr_q[6]$_DFFE_PP_``               ``u_apb_regs.apb_prdata_q[5]$_SDFFE_PN0P_``       ``scan_in[217]``  ``scan_out[217]``
=====  ==============  =====  ======  ================================================  ================================================  ================  =================

4. Source
=========

This file is generated by ``verify/scan_chain_map.py``
(``make scan-map``) from the chains that ``verify/scan_trace.py``
traces, from each ``scan_in`` bit to its ``scan_out`` bit, in the final
netlists of both levels (``build/psp_engine/6_final.odb`` and
``build/llanes_psp/6_final.odb``),
``build/scan/psp_engine_traced_chains.tsv`` and
``build/scan/llanes_psp_traced_chains.tsv``. The scan shift simulation
(``make scan-sim-engine`` and ``make scan-sim-top``) shifts a pattern
through every chain of the same netlists.
