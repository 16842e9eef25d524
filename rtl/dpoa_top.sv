// DisplayPort OUT adapter with the transport demux, eight stream partitions and two link assemblers
module dpoa_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rtr_valid,
  input  logic        rtr_sop,
  input  logic        rtr_eop,
  input  logic [63:0] rtr_data,
  output logic        rtr_ready,

  output logic [63:0] phy0_data,
  output logic [3:0]  phy0_ctrl,
  output logic [63:0] phy1_data,
  output logic [3:0]  phy1_ctrl,

  output logic [9:0]  irq,

  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  logic [3:0]   pair_rst_n;
  logic [3:0]   pair_in_sop;
  logic [3:0]   pair_in_eop;
  logic [255:0] pair_in_data;
  logic [7:0]   stream_in_valid;
  logic [7:0]   stream_cfg_valid;
  logic [7:0]   stream_alarm;
  logic [7:0]   stream_out_req;
  logic [7:0]   stream_out_valid;
  logic [7:0]   stream_out_ctrl;
  logic [511:0] stream_out_data;

  logic [1:0]   link_rst_n;
  logic [1:0]   link_slot_write;
  logic [1:0]   link_trigger;
  logic [1:0]   link_alarm_clear;
  logic [11:0]  link_slot;
  logic [5:0]   link_entry;
  logic [1:0]   link_alarm;

  // transport demux, west strip
  xport_demux u_demux (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rtr_valid        (rtr_valid),
    .rtr_sop          (rtr_sop),
    .rtr_eop          (rtr_eop),
    .rtr_data         (rtr_data),
    .rtr_ready        (rtr_ready),
    .pair_rst_n       (pair_rst_n),
    .pair_in_sop      (pair_in_sop),
    .pair_in_eop      (pair_in_eop),
    .pair_in_data     (pair_in_data),
    .stream_in_valid  (stream_in_valid),
    .stream_cfg_valid (stream_cfg_valid),
    .stream_alarm     (stream_alarm),
    .link_rst_n       (link_rst_n),
    .link_slot_write  (link_slot_write),
    .link_trigger     (link_trigger),
    .link_alarm_clear (link_alarm_clear),
    .link_slot        (link_slot),
    .link_entry       (link_entry),
    .link_alarm       (link_alarm),
    .irq              (irq)
  );

  // stream partitions, u_stream0 at the south end of the column
  dpoa_stream u_stream0 (
    .clk       (clk),
    .rst_n     (pair_rst_n[0]),
    .in_valid  (stream_in_valid[0]),
    .in_sop    (pair_in_sop[0]),
    .in_eop    (pair_in_eop[0]),
    .in_data   (pair_in_data[63:0]),
    .cfg_valid (stream_cfg_valid[0]),
    .cfg_addr  (pair_in_data[37:32]),
    .cfg_data  (pair_in_data[31:0]),
    .alarm     (stream_alarm[0]),
    .out_req   (stream_out_req[0]),
    .out_valid (stream_out_valid[0]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[0]),
    .out_last  (),
    .out_data  (stream_out_data[63:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  dpoa_stream u_stream1 (
    .clk       (clk),
    .rst_n     (pair_rst_n[0]),
    .in_valid  (stream_in_valid[1]),
    .in_sop    (pair_in_sop[0]),
    .in_eop    (pair_in_eop[0]),
    .in_data   (pair_in_data[63:0]),
    .cfg_valid (stream_cfg_valid[1]),
    .cfg_addr  (pair_in_data[37:32]),
    .cfg_data  (pair_in_data[31:0]),
    .alarm     (stream_alarm[1]),
    .out_req   (stream_out_req[1]),
    .out_valid (stream_out_valid[1]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[1]),
    .out_last  (),
    .out_data  (stream_out_data[127:64]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  dpoa_stream u_stream2 (
    .clk       (clk),
    .rst_n     (pair_rst_n[1]),
    .in_valid  (stream_in_valid[2]),
    .in_sop    (pair_in_sop[1]),
    .in_eop    (pair_in_eop[1]),
    .in_data   (pair_in_data[127:64]),
    .cfg_valid (stream_cfg_valid[2]),
    .cfg_addr  (pair_in_data[101:96]),
    .cfg_data  (pair_in_data[95:64]),
    .alarm     (stream_alarm[2]),
    .out_req   (stream_out_req[2]),
    .out_valid (stream_out_valid[2]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[2]),
    .out_last  (),
    .out_data  (stream_out_data[191:128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  dpoa_stream u_stream3 (
    .clk       (clk),
    .rst_n     (pair_rst_n[1]),
    .in_valid  (stream_in_valid[3]),
    .in_sop    (pair_in_sop[1]),
    .in_eop    (pair_in_eop[1]),
    .in_data   (pair_in_data[127:64]),
    .cfg_valid (stream_cfg_valid[3]),
    .cfg_addr  (pair_in_data[101:96]),
    .cfg_data  (pair_in_data[95:64]),
    .alarm     (stream_alarm[3]),
    .out_req   (stream_out_req[3]),
    .out_valid (stream_out_valid[3]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[3]),
    .out_last  (),
    .out_data  (stream_out_data[255:192]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  dpoa_stream u_stream4 (
    .clk       (clk),
    .rst_n     (pair_rst_n[2]),
    .in_valid  (stream_in_valid[4]),
    .in_sop    (pair_in_sop[2]),
    .in_eop    (pair_in_eop[2]),
    .in_data   (pair_in_data[191:128]),
    .cfg_valid (stream_cfg_valid[4]),
    .cfg_addr  (pair_in_data[165:160]),
    .cfg_data  (pair_in_data[159:128]),
    .alarm     (stream_alarm[4]),
    .out_req   (stream_out_req[4]),
    .out_valid (stream_out_valid[4]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[4]),
    .out_last  (),
    .out_data  (stream_out_data[319:256]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  dpoa_stream u_stream5 (
    .clk       (clk),
    .rst_n     (pair_rst_n[2]),
    .in_valid  (stream_in_valid[5]),
    .in_sop    (pair_in_sop[2]),
    .in_eop    (pair_in_eop[2]),
    .in_data   (pair_in_data[191:128]),
    .cfg_valid (stream_cfg_valid[5]),
    .cfg_addr  (pair_in_data[165:160]),
    .cfg_data  (pair_in_data[159:128]),
    .alarm     (stream_alarm[5]),
    .out_req   (stream_out_req[5]),
    .out_valid (stream_out_valid[5]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[5]),
    .out_last  (),
    .out_data  (stream_out_data[383:320]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  dpoa_stream u_stream6 (
    .clk       (clk),
    .rst_n     (pair_rst_n[3]),
    .in_valid  (stream_in_valid[6]),
    .in_sop    (pair_in_sop[3]),
    .in_eop    (pair_in_eop[3]),
    .in_data   (pair_in_data[255:192]),
    .cfg_valid (stream_cfg_valid[6]),
    .cfg_addr  (pair_in_data[229:224]),
    .cfg_data  (pair_in_data[223:192]),
    .alarm     (stream_alarm[6]),
    .out_req   (stream_out_req[6]),
    .out_valid (stream_out_valid[6]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[6]),
    .out_last  (),
    .out_data  (stream_out_data[447:384]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  dpoa_stream u_stream7 (
    .clk       (clk),
    .rst_n     (pair_rst_n[3]),
    .in_valid  (stream_in_valid[7]),
    .in_sop    (pair_in_sop[3]),
    .in_eop    (pair_in_eop[3]),
    .in_data   (pair_in_data[255:192]),
    .cfg_valid (stream_cfg_valid[7]),
    .cfg_addr  (pair_in_data[229:224]),
    .cfg_data  (pair_in_data[223:192]),
    .alarm     (stream_alarm[7]),
    .out_req   (stream_out_req[7]),
    .out_valid (stream_out_valid[7]),
    .out_sec   (),
    .out_ctrl  (stream_out_ctrl[7]),
    .out_last  (),
    .out_data  (stream_out_data[511:448]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // link assemblers, east strip, link 0 serving the south half
  link_assembler u_link0 (
    .clk             (clk),
    .rst_n           (link_rst_n[0]),
    .scan_en         (scan_en),
    .cfg_slot_write  (link_slot_write[0]),
    .cfg_trigger     (link_trigger[0]),
    .cfg_alarm_clear (link_alarm_clear[0]),
    .cfg_slot        (link_slot[5:0]),
    .cfg_entry       (link_entry[2:0]),
    .alarm           (link_alarm[0]),
    .out_req         (stream_out_req[3:0]),
    .out_valid       (stream_out_valid[3:0]),
    .out_ctrl        (stream_out_ctrl[3:0]),
    .out_data        (stream_out_data[255:0]),
    .phy_data        (phy0_data),
    .phy_ctrl        (phy0_ctrl)
  );

  link_assembler u_link1 (
    .clk             (clk),
    .rst_n           (link_rst_n[1]),
    .scan_en         (scan_en),
    .cfg_slot_write  (link_slot_write[1]),
    .cfg_trigger     (link_trigger[1]),
    .cfg_alarm_clear (link_alarm_clear[1]),
    .cfg_slot        (link_slot[11:6]),
    .cfg_entry       (link_entry[5:3]),
    .alarm           (link_alarm[1]),
    .out_req         (stream_out_req[7:4]),
    .out_valid       (stream_out_valid[7:4]),
    .out_ctrl        (stream_out_ctrl[7:4]),
    .out_data        (stream_out_data[511:256]),
    .phy_data        (phy1_data),
    .phy_ctrl        (phy1_ctrl)
  );

  // The top's own chains are stitched after placement.
  assign scan_out[35:32] = 4'd0;

endmodule
