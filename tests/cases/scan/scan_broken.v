// Scan shift test input with three faults

// A test input of scripts/scan_shift, not part of the design: the good case with chain 5
// cut after its first flop (SI tied low), the clock gate of chain 9 blind to scan_en, and the
// first stage of the sync_in synchronizer moved to the head of chain 3.

module scan_case (clk, scan_en, enable, sync_in, data_in, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input enable;
  input sync_in;
  input [3:0] data_in;
  input [15:0] scan_in;
  output [15:0] scan_out;
  output [3:0] data_out;

  wire clk_root;
  wire clk_gated;
  wire clk_chain9;
  wire chain0_flop0_qn;
  wire chain0_flop0_d;
  wire chain1_flop0_qn;
  wire chain1_flop0_d;
  wire chain1_flop0_inverted;
  wire chain1_flop1_qn;
  wire chain1_flop1_d;
  wire chain2_flop0_qn;
  wire chain2_flop0_d;
  wire chain2_flop0_buffered;
  wire chain2_flop1_qn;
  wire chain2_flop1_d;
  wire chain2_flop2_qn;
  wire chain2_flop2_d;
  wire chain3_flop0_qn;
  wire chain3_flop0_d;
  wire chain3_flop1_qn;
  wire chain3_flop1_d;
  wire chain3_flop2_qn;
  wire chain3_flop2_d;
  wire chain3_flop3_qn;
  wire chain3_flop3_d;
  wire chain4_flop0_qn;
  wire chain4_flop0_d;
  wire chain4_flop0_inverted;
  wire chain5_flop0_qn;
  wire chain5_flop0_d;
  wire chain5_flop1_qn;
  wire chain5_flop1_d;
  wire chain6_flop0_qn;
  wire chain6_flop0_d;
  wire chain6_flop1_qn;
  wire chain6_flop1_d;
  wire chain6_flop2_qn;
  wire chain6_flop2_d;
  wire chain7_flop0_qn;
  wire chain7_flop0_d;
  wire chain7_flop0_inverted;
  wire chain7_flop1_qn;
  wire chain7_flop1_d;
  wire chain7_flop2_qn;
  wire chain7_flop2_d;
  wire chain7_flop3_qn;
  wire chain7_flop3_d;
  wire chain8_flop0_qn;
  wire chain8_flop0_d;
  wire chain9_flop0_qn;
  wire chain9_flop0_d;
  wire chain9_flop1_qn;
  wire chain9_flop1_d;
  wire chain10_flop0_qn;
  wire chain10_flop0_d;
  wire chain10_flop0_inverted;
  wire chain10_flop1_qn;
  wire chain10_flop1_d;
  wire chain10_flop2_qn;
  wire chain10_flop2_d;
  wire chain11_flop0_qn;
  wire chain11_flop0_d;
  wire chain11_flop1_qn;
  wire chain11_flop1_d;
  wire chain11_flop2_qn;
  wire chain11_flop2_d;
  wire chain11_flop3_qn;
  wire chain11_flop3_d;
  wire chain12_flop0_qn;
  wire chain12_flop0_d;
  wire chain12_flop0_buffered;
  wire chain13_flop0_qn;
  wire chain13_flop0_d;
  wire chain13_flop0_inverted;
  wire chain13_flop1_qn;
  wire chain13_flop1_d;
  wire chain14_flop0_qn;
  wire chain14_flop0_d;
  wire chain14_flop1_qn;
  wire chain14_flop1_d;
  wire chain14_flop2_qn;
  wire chain14_flop2_d;
  wire chain15_flop0_qn;
  wire chain15_flop0_d;
  wire chain15_flop1_qn;
  wire chain15_flop1_d;
  wire chain15_flop2_qn;
  wire chain15_flop2_d;
  wire chain15_flop3_qn;
  wire chain15_flop3_d;

  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  ICGx2_ASAP7_75t_L clock_gate_9 (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(clk_chain9));
  TAPCELL_ASAP7_75t_L tap_0 ();

  NAND2xp33_ASAP7_75t_L chain0_flop0_logic (.A(data_in[0]), .B(data_in[0]), .Y(chain0_flop0_d));
  SDFHx2_ASAP7_75t_L chain0_flop0 (.CLK(clk_root), .D(chain0_flop0_d), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_flop0_qn));
  BUFx2_ASAP7_75t_L scan_tail_0 (.A(chain0_flop0_qn), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L data_buffer_0 (.A(chain0_flop0_qn), .Y(data_out[0]));

  NAND2xp33_ASAP7_75t_L chain1_flop0_logic (.A(data_in[1]), .B(data_in[1]), .Y(chain1_flop0_d));
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk_gated), .D(chain1_flop0_d), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_flop0_qn));
  INVx1_ASAP7_75t_L chain1_flop0_inverter (.A(chain1_flop0_qn), .Y(chain1_flop0_inverted));
  NAND2xp33_ASAP7_75t_L chain1_flop1_logic (.A(data_in[2]), .B(chain1_flop0_qn), .Y(chain1_flop1_d));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk_gated), .D(chain1_flop1_d), .SE(scan_en), .SI(chain1_flop0_inverted), .QN(chain1_flop1_qn));
  BUFx2_ASAP7_75t_L scan_tail_1 (.A(chain1_flop1_qn), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L data_buffer_1 (.A(chain1_flop1_qn), .Y(data_out[1]));

  NAND2xp33_ASAP7_75t_L chain2_flop0_logic (.A(data_in[2]), .B(data_in[2]), .Y(chain2_flop0_d));
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk_root), .D(chain2_flop0_d), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_flop0_qn));
  BUFx2_ASAP7_75t_R chain2_flop0_buffer (.A(chain2_flop0_qn), .Y(chain2_flop0_buffered));
  NAND2xp33_ASAP7_75t_L chain2_flop1_logic (.A(data_in[3]), .B(chain2_flop0_qn), .Y(chain2_flop1_d));
  SDFHx2_ASAP7_75t_L chain2_flop1 (.CLK(clk_root), .D(chain2_flop1_d), .SE(scan_en), .SI(chain2_flop0_buffered), .QN(chain2_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain2_flop2_logic (.A(data_in[0]), .B(chain2_flop1_qn), .Y(chain2_flop2_d));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk_root), .D(chain2_flop2_d), .SE(scan_en), .SI(chain2_flop1_qn), .QN(chain2_flop2_qn));
  BUFx2_ASAP7_75t_L scan_tail_2 (.A(chain2_flop2_qn), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_L data_buffer_2 (.A(chain2_flop2_qn), .Y(data_out[2]));

  BUFx2_ASAP7_75t_L chain3_flop0_logic (.A(sync_in), .Y(chain3_flop0_d));
  SDFHx2_ASAP7_75t_L chain3_flop0 (.CLK(clk_gated), .D(chain3_flop0_d), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_flop0_qn));
  INVx1_ASAP7_75t_L chain3_flop1_logic (.A(chain3_flop0_qn), .Y(chain3_flop1_d));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk_gated), .D(chain3_flop1_d), .SE(scan_en), .SI(chain3_flop0_qn), .QN(chain3_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain3_flop2_logic (.A(data_in[1]), .B(chain3_flop1_qn), .Y(chain3_flop2_d));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk_gated), .D(chain3_flop2_d), .SE(scan_en), .SI(chain3_flop1_qn), .QN(chain3_flop2_qn));
  NAND2xp33_ASAP7_75t_L chain3_flop3_logic (.A(data_in[2]), .B(chain3_flop2_qn), .Y(chain3_flop3_d));
  SDFHx2_ASAP7_75t_L chain3_flop3 (.CLK(clk_gated), .D(chain3_flop3_d), .SE(scan_en), .SI(chain3_flop2_qn), .QN(chain3_flop3_qn));
  BUFx2_ASAP7_75t_L scan_tail_3 (.A(chain3_flop3_qn), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_L data_buffer_3 (.A(chain3_flop3_qn), .Y(data_out[3]));

  NAND2xp33_ASAP7_75t_L chain4_flop0_logic (.A(data_in[0]), .B(data_in[0]), .Y(chain4_flop0_d));
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk_root), .D(chain4_flop0_d), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_flop0_qn));
  INVx1_ASAP7_75t_L chain4_flop0_inverter (.A(chain4_flop0_qn), .Y(chain4_flop0_inverted));
  BUFx2_ASAP7_75t_L scan_tail_4 (.A(chain4_flop0_inverted), .Y(scan_out[4]));

  NAND2xp33_ASAP7_75t_L chain5_flop0_logic (.A(data_in[1]), .B(data_in[1]), .Y(chain5_flop0_d));
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk_gated), .D(chain5_flop0_d), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_flop0_qn));
  NAND2xp33_ASAP7_75t_L chain5_flop1_logic (.A(data_in[2]), .B(chain5_flop0_qn), .Y(chain5_flop1_d));
  SDFHx2_ASAP7_75t_L chain5_flop1 (.CLK(clk_gated), .D(chain5_flop1_d), .SE(scan_en), .SI(1'b0), .QN(chain5_flop1_qn));
  BUFx2_ASAP7_75t_L scan_tail_5 (.A(chain5_flop1_qn), .Y(scan_out[5]));

  NAND2xp33_ASAP7_75t_L chain6_flop0_logic (.A(data_in[2]), .B(data_in[2]), .Y(chain6_flop0_d));
  SDFHx2_ASAP7_75t_L chain6_flop0 (.CLK(clk_root), .D(chain6_flop0_d), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_flop0_qn));
  NAND2xp33_ASAP7_75t_L chain6_flop1_logic (.A(data_in[3]), .B(chain6_flop0_qn), .Y(chain6_flop1_d));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk_root), .D(chain6_flop1_d), .SE(scan_en), .SI(chain6_flop0_qn), .QN(chain6_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain6_flop2_logic (.A(data_in[0]), .B(chain6_flop1_qn), .Y(chain6_flop2_d));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk_root), .D(chain6_flop2_d), .SE(scan_en), .SI(chain6_flop1_qn), .QN(chain6_flop2_qn));
  BUFx2_ASAP7_75t_L scan_tail_6 (.A(chain6_flop2_qn), .Y(scan_out[6]));

  NAND2xp33_ASAP7_75t_L chain7_flop0_logic (.A(data_in[3]), .B(data_in[3]), .Y(chain7_flop0_d));
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk_gated), .D(chain7_flop0_d), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_flop0_qn));
  INVx1_ASAP7_75t_L chain7_flop0_inverter (.A(chain7_flop0_qn), .Y(chain7_flop0_inverted));
  NAND2xp33_ASAP7_75t_L chain7_flop1_logic (.A(data_in[0]), .B(chain7_flop0_qn), .Y(chain7_flop1_d));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk_gated), .D(chain7_flop1_d), .SE(scan_en), .SI(chain7_flop0_inverted), .QN(chain7_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain7_flop2_logic (.A(data_in[1]), .B(chain7_flop1_qn), .Y(chain7_flop2_d));
  SDFHx2_ASAP7_75t_L chain7_flop2 (.CLK(clk_gated), .D(chain7_flop2_d), .SE(scan_en), .SI(chain7_flop1_qn), .QN(chain7_flop2_qn));
  NAND2xp33_ASAP7_75t_L chain7_flop3_logic (.A(data_in[2]), .B(chain7_flop2_qn), .Y(chain7_flop3_d));
  SDFHx1_ASAP7_75t_L chain7_flop3 (.CLK(clk_gated), .D(chain7_flop3_d), .SE(scan_en), .SI(chain7_flop2_qn), .QN(chain7_flop3_qn));
  BUFx2_ASAP7_75t_L scan_tail_7 (.A(chain7_flop3_qn), .Y(scan_out[7]));

  NAND2xp33_ASAP7_75t_L chain8_flop0_logic (.A(data_in[0]), .B(data_in[0]), .Y(chain8_flop0_d));
  SDFHx1_ASAP7_75t_L chain8_flop0 (.CLK(clk_root), .D(chain8_flop0_d), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_flop0_qn));
  BUFx2_ASAP7_75t_L scan_tail_8 (.A(chain8_flop0_qn), .Y(scan_out[8]));

  NAND2xp33_ASAP7_75t_L chain9_flop0_logic (.A(data_in[1]), .B(data_in[1]), .Y(chain9_flop0_d));
  SDFHx2_ASAP7_75t_L chain9_flop0 (.CLK(clk_chain9), .D(chain9_flop0_d), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_flop0_qn));
  NAND2xp33_ASAP7_75t_L chain9_flop1_logic (.A(data_in[2]), .B(chain9_flop0_qn), .Y(chain9_flop1_d));
  SDFHx1_ASAP7_75t_L chain9_flop1 (.CLK(clk_chain9), .D(chain9_flop1_d), .SE(scan_en), .SI(chain9_flop0_qn), .QN(chain9_flop1_qn));
  BUFx2_ASAP7_75t_L scan_tail_9 (.A(chain9_flop1_qn), .Y(scan_out[9]));

  NAND2xp33_ASAP7_75t_L chain10_flop0_logic (.A(data_in[2]), .B(data_in[2]), .Y(chain10_flop0_d));
  SDFHx1_ASAP7_75t_L chain10_flop0 (.CLK(clk_root), .D(chain10_flop0_d), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_flop0_qn));
  INVx1_ASAP7_75t_L chain10_flop0_inverter (.A(chain10_flop0_qn), .Y(chain10_flop0_inverted));
  NAND2xp33_ASAP7_75t_L chain10_flop1_logic (.A(data_in[3]), .B(chain10_flop0_qn), .Y(chain10_flop1_d));
  SDFHx1_ASAP7_75t_L chain10_flop1 (.CLK(clk_root), .D(chain10_flop1_d), .SE(scan_en), .SI(chain10_flop0_inverted), .QN(chain10_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain10_flop2_logic (.A(data_in[0]), .B(chain10_flop1_qn), .Y(chain10_flop2_d));
  SDFHx2_ASAP7_75t_L chain10_flop2 (.CLK(clk_root), .D(chain10_flop2_d), .SE(scan_en), .SI(chain10_flop1_qn), .QN(chain10_flop2_qn));
  BUFx2_ASAP7_75t_L scan_tail_10 (.A(chain10_flop2_qn), .Y(scan_out[10]));

  NAND2xp33_ASAP7_75t_L chain11_flop0_logic (.A(data_in[3]), .B(data_in[3]), .Y(chain11_flop0_d));
  SDFHx1_ASAP7_75t_L chain11_flop0 (.CLK(clk_gated), .D(chain11_flop0_d), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_flop0_qn));
  NAND2xp33_ASAP7_75t_L chain11_flop1_logic (.A(data_in[0]), .B(chain11_flop0_qn), .Y(chain11_flop1_d));
  SDFHx2_ASAP7_75t_L chain11_flop1 (.CLK(clk_gated), .D(chain11_flop1_d), .SE(scan_en), .SI(chain11_flop0_qn), .QN(chain11_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain11_flop2_logic (.A(data_in[1]), .B(chain11_flop1_qn), .Y(chain11_flop2_d));
  SDFHx1_ASAP7_75t_L chain11_flop2 (.CLK(clk_gated), .D(chain11_flop2_d), .SE(scan_en), .SI(chain11_flop1_qn), .QN(chain11_flop2_qn));
  NAND2xp33_ASAP7_75t_L chain11_flop3_logic (.A(data_in[2]), .B(chain11_flop2_qn), .Y(chain11_flop3_d));
  SDFHx1_ASAP7_75t_L chain11_flop3 (.CLK(clk_gated), .D(chain11_flop3_d), .SE(scan_en), .SI(chain11_flop2_qn), .QN(chain11_flop3_qn));
  BUFx2_ASAP7_75t_L scan_tail_11 (.A(chain11_flop3_qn), .Y(scan_out[11]));

  NAND2xp33_ASAP7_75t_L chain12_flop0_logic (.A(data_in[0]), .B(data_in[0]), .Y(chain12_flop0_d));
  SDFHx2_ASAP7_75t_L chain12_flop0 (.CLK(clk_root), .D(chain12_flop0_d), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_flop0_qn));
  BUFx2_ASAP7_75t_R chain12_flop0_buffer (.A(chain12_flop0_qn), .Y(chain12_flop0_buffered));
  BUFx2_ASAP7_75t_L scan_tail_12 (.A(chain12_flop0_buffered), .Y(scan_out[12]));

  NAND2xp33_ASAP7_75t_L chain13_flop0_logic (.A(data_in[1]), .B(data_in[1]), .Y(chain13_flop0_d));
  SDFHx1_ASAP7_75t_L chain13_flop0 (.CLK(clk_gated), .D(chain13_flop0_d), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_flop0_qn));
  INVx1_ASAP7_75t_L chain13_flop0_inverter (.A(chain13_flop0_qn), .Y(chain13_flop0_inverted));
  NAND2xp33_ASAP7_75t_L chain13_flop1_logic (.A(data_in[2]), .B(chain13_flop0_qn), .Y(chain13_flop1_d));
  SDFHx1_ASAP7_75t_L chain13_flop1 (.CLK(clk_gated), .D(chain13_flop1_d), .SE(scan_en), .SI(chain13_flop0_inverted), .QN(chain13_flop1_qn));
  BUFx2_ASAP7_75t_L scan_tail_13 (.A(chain13_flop1_qn), .Y(scan_out[13]));

  NAND2xp33_ASAP7_75t_L chain14_flop0_logic (.A(data_in[2]), .B(data_in[2]), .Y(chain14_flop0_d));
  SDFHx1_ASAP7_75t_L chain14_flop0 (.CLK(clk_root), .D(chain14_flop0_d), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_flop0_qn));
  NAND2xp33_ASAP7_75t_L chain14_flop1_logic (.A(data_in[3]), .B(chain14_flop0_qn), .Y(chain14_flop1_d));
  SDFHx2_ASAP7_75t_L chain14_flop1 (.CLK(clk_root), .D(chain14_flop1_d), .SE(scan_en), .SI(chain14_flop0_qn), .QN(chain14_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain14_flop2_logic (.A(data_in[0]), .B(chain14_flop1_qn), .Y(chain14_flop2_d));
  SDFHx1_ASAP7_75t_L chain14_flop2 (.CLK(clk_root), .D(chain14_flop2_d), .SE(scan_en), .SI(chain14_flop1_qn), .QN(chain14_flop2_qn));
  BUFx2_ASAP7_75t_L scan_tail_14 (.A(chain14_flop2_qn), .Y(scan_out[14]));

  NAND2xp33_ASAP7_75t_L chain15_flop0_logic (.A(data_in[3]), .B(data_in[3]), .Y(chain15_flop0_d));
  SDFHx2_ASAP7_75t_L chain15_flop0 (.CLK(clk_gated), .D(chain15_flop0_d), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_flop0_qn));
  NAND2xp33_ASAP7_75t_L chain15_flop1_logic (.A(data_in[0]), .B(chain15_flop0_qn), .Y(chain15_flop1_d));
  SDFHx1_ASAP7_75t_L chain15_flop1 (.CLK(clk_gated), .D(chain15_flop1_d), .SE(scan_en), .SI(chain15_flop0_qn), .QN(chain15_flop1_qn));
  NAND2xp33_ASAP7_75t_L chain15_flop2_logic (.A(data_in[1]), .B(chain15_flop1_qn), .Y(chain15_flop2_d));
  SDFHx1_ASAP7_75t_L chain15_flop2 (.CLK(clk_gated), .D(chain15_flop2_d), .SE(scan_en), .SI(chain15_flop1_qn), .QN(chain15_flop2_qn));
  NAND2xp33_ASAP7_75t_L chain15_flop3_logic (.A(data_in[2]), .B(chain15_flop2_qn), .Y(chain15_flop3_d));
  SDFHx2_ASAP7_75t_L chain15_flop3 (.CLK(clk_gated), .D(chain15_flop3_d), .SE(scan_en), .SI(chain15_flop2_qn), .QN(chain15_flop3_qn));
  BUFx2_ASAP7_75t_L scan_tail_15 (.A(chain15_flop3_qn), .Y(scan_out[15]));

endmodule
