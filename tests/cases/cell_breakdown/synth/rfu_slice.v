// Eight flops, one clock gate, five output inverters and three hold select cells
module rfu_slice(clk_core, scan_en, en, sel, din, rsp_ready, rsp_valid, wb_data, scan_out);
  input clk_core;
  input scan_en;
  input en;
  input sel;
  input [1:0] din;
  input rsp_ready;
  output rsp_valid;
  output wb_data;
  output scan_out;
  wire _102_;
  wire _101_;
  wire _104_;
  wire _103_;
  wire _106_;
  wire _105_;
  wire _107_;
  wire _109_;
  wire _108_;
  wire _110_;
  wire _111_;
  wire _112_;
  wire _113_;
  wire _114_;
  wire _115_;
  wire _116_;
  wire _117_;
  wire _118_;
  wire _119_;
  wire _120_;
  wire _121_;
  wire _122_;
  wire _123_;

  // Gated by way of a clock buffer
  ICGx1_ASAP7_75t_R \u_queue.u_head_gate.u_icg  (
    .GCLK(_102_),
    .CLK(clk_core),
    .ENA(en),
    .SE(scan_en)
  );
  BUFx2_ASAP7_75t_R _010_ (
    .A(_102_),
    .Y(_101_)
  );
  DFFHQNx1_ASAP7_75t_R \u_queue.head_q[0]$_DFF_P_  (
    .QN(_103_),
    .CLK(_101_),
    .D(din[0])
  );
  INVx1_ASAP7_75t_R _011_ (
    .A(_103_),
    .Y(_104_)
  );

  // Hold select of one cell, reading the output inverter
  DFFHQNx1_ASAP7_75t_R \u_miss.miss_addr[0]$_DFFE_PP_  (
    .QN(_105_),
    .CLK(clk_core),
    .D(_114_)
  );
  INVx1_ASAP7_75t_R _013_ (
    .A(_105_),
    .Y(_106_)
  );
  AO22x1_ASAP7_75t_R _012_ (
    .A1(_106_),
    .A2(sel),
    .B1(_104_),
    .B2(en),
    .Y(_114_)
  );

  // Hold select of two cells, reading QN
  DFFHQNx1_ASAP7_75t_R \u_miss.miss_addr[1]$_DFFE_PP_  (
    .QN(_107_),
    .CLK(clk_core),
    .D(_115_)
  );
  NOR2x1_ASAP7_75t_R _014_ (
    .A(_107_),
    .B(sel),
    .Y(_119_)
  );
  AO21x1_ASAP7_75t_R _015_ (
    .A1(_119_),
    .A2(en),
    .B(_104_),
    .Y(_115_)
  );
  INVx1_ASAP7_75t_R _016_ (
    .A(_107_),
    .Y(wb_data)
  );

  // A toggle through an XOR is not a hold
  DFFHQNx1_ASAP7_75t_R \u_merger.count$_DFF_P_  (
    .QN(_108_),
    .CLK(clk_core),
    .D(_116_)
  );
  INVx1_ASAP7_75t_R _018_ (
    .A(_108_),
    .Y(_109_)
  );
  XOR2x1_ASAP7_75t_R _017_ (
    .A(_109_),
    .B(en),
    .Y(_116_)
  );

  // Gated directly, no loop
  DFFHQNx1_ASAP7_75t_R \u_result.out_q[0]$_DFF_P_  (
    .QN(_110_),
    .CLK(_102_),
    .D(_117_)
  );
  NAND2x1_ASAP7_75t_R _019_ (
    .A(din[1]),
    .B(sel),
    .Y(_117_)
  );
  INVx1_ASAP7_75t_R _020_ (
    .A(_110_),
    .Y(rsp_valid)
  );

  // A loop of three cells is beyond a hold select
  DFFHQNx1_ASAP7_75t_R \u_result.out_q[1]$_DFF_P_  (
    .QN(_111_),
    .CLK(clk_core),
    .D(_118_)
  );
  OR2x2_ASAP7_75t_R _021_ (
    .A(_111_),
    .B(sel),
    .Y(_120_)
  );
  AND2x2_ASAP7_75t_R _022_ (
    .A(_120_),
    .B(en),
    .Y(_121_)
  );
  OA21x2_ASAP7_75t_R _023_ (
    .A1(_121_),
    .A2(en),
    .B(din[1]),
    .Y(_118_)
  );

  // Macro, slice-level flop, tie and tap
  fakeram7_256x32 \u_bank0.u_data_lo.u_macro  (
    .clk(clk_core),
    .ce_in(en),
    .rd_out({ _123_, _122_ })
  );
  DFFHQNx1_ASAP7_75t_R \u_bank0.read_tag[0]$_DFF_P_  (
    .QN(_112_),
    .CLK(clk_core),
    .D(_122_)
  );
  DFFHQNx1_ASAP7_75t_R \retire$_DFF_P_  (
    .QN(_113_),
    .CLK(clk_core),
    .D(rsp_ready)
  );
  TIELOx1_ASAP7_75t_R _025_ (
    .L(scan_out)
  );
  TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
