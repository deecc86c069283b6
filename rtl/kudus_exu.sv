module kudus_exu
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [PIPES-1:0] disp_valid,
  input  logic [PIPES*UOP_W-1:0] disp_uop,
  output logic [PIPES-1:0] disp_credit,
  output logic [WAKES-1:0] disp_wake_valid,
  output logic [WAKES-1:0] disp_wake_spec,
  output logic [WAKES*TAG_W-1:0] disp_wake_tag,
  output logic [WAKES-1:0] disp_done_valid,
  output logic [WAKES*TAG_W-1:0] disp_done_tag,
  output logic [RF_READ_PORTS-1:0] rf_rd_valid,
  output logic [RF_READ_PORTS*TAG_W-1:0] rf_rd_tag,
  input  logic [RF_READ_PORTS*DATA_W-1:0] rf_rd_data,
  input  logic [RF_READ_PORTS*FLAG_W-1:0] rf_rd_flags,
  output logic [PIPES-1:0] rf_wb_valid,
  output logic [PIPES*TAG_W-1:0] rf_wb_tag,
  output logic [PIPES*DATA_W-1:0] rf_wb_data,
  output logic [PIPES*FLAG_W-1:0] rf_wb_flags,
  input  logic [LOAD_PORTS-1:0] ld_wake_valid,
  input  logic [LOAD_PORTS*TAG_W-1:0] ld_wake_tag,
  input  logic [LOAD_PORTS-1:0] ld_data_valid,
  input  logic [LOAD_PORTS-1:0] ld_miss,
  input  logic [LOAD_PORTS*DATA_W-1:0] ld_data
);

  localparam int CHAINS = 8;
  localparam int ROW_PIPES = PIPES / 2;

  logic core_clk;
  logic top_rst_n;
  logic [PIPES-1:0] tile_rst_n;

  // clock and reset
  clock_mux u_clock_mux (
    .clk_func(clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(core_clk)
  );

  kudus_reset u_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .tile_rst_n(tile_rst_n),
    .top_rst_n(top_rst_n)
  );

  // dispatch steering
  logic [PIPES-1:0] queue_valid;
  logic [PIPES-1:0][UOP_W-1:0] queue_uop;

  kudus_steer u_steer (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .queue_valid(queue_valid),
    .queue_uop(queue_uop)
  );

  // mode registers
  logic [PIPES-1:0] queue_disable;
  logic [PIPES-1:0] in_order_pick;

  kudus_config u_config (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .queue_disable(queue_disable),
    .in_order_pick(in_order_pick)
  );

  // load interface
  logic [LOAD_PORTS-1:0] load_wake_valid;
  logic [LOAD_PORTS-1:0][TAG_W-1:0] load_wake_tag;
  logic [LOAD_PORTS-1:0] load_miss;
  logic [LOAD_PORTS-1:0][DATA_W-1:0] load_data;
  logic [LOAD_PORTS-1:0] load_done_valid;
  logic [LOAD_PORTS-1:0][TAG_W-1:0] load_done_tag;

  kudus_load u_load (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .ld_wake_valid(ld_wake_valid),
    .ld_wake_tag(ld_wake_tag),
    .ld_data_valid(ld_data_valid),
    .ld_miss(ld_miss),
    .ld_data(ld_data),
    .wake_valid(load_wake_valid),
    .wake_tag(load_wake_tag),
    .miss(load_miss),
    .data(load_data),
    .done_valid(load_done_valid),
    .done_tag(load_done_tag)
  );

  // wake and result broadcast
  logic [PIPES-1:0] wake_out_valid;
  logic [PIPES-1:0][TAG_W-1:0] wake_out_tag;
  logic [PIPES-1:0][LDM_W-1:0] wake_out_mask;
  logic [PIPES-1:0][DATA_W-1:0] res_out_data;
  logic [PIPES-1:0][FLAG_W-1:0] res_out_flags;
  logic [PIPES-1:0][OTHER_PIPES-1:0] wake_in_valid;
  logic [PIPES-1:0][OTHER_PIPES-1:0][TAG_W-1:0] wake_in_tag;
  logic [PIPES-1:0][OTHER_PIPES-1:0][LDM_W-1:0] wake_in_mask;
  logic [PIPES-1:0][OTHER_PIPES-1:0][DATA_W-1:0] res_in_data;
  logic [PIPES-1:0][OTHER_PIPES-1:0][FLAG_W-1:0] res_in_flags;

  // Tile p takes pipe (p + 1 + j) mod 8 as its other pipe j. Each tile then
  // counts the others from its next neighbour, so one hard tile serves all
  // eight pipes.
  for (genvar p = 0; p < PIPES; p++) begin : g_rotate
    for (genvar j = 0; j < OTHER_PIPES; j++) begin : g_other
      localparam int SOURCE = (p + 1 + j) % PIPES;
      assign wake_in_valid[p][j] = wake_out_valid[SOURCE];
      assign wake_in_tag[p][j] = wake_out_tag[SOURCE];
      assign wake_in_mask[p][j] = wake_out_mask[SOURCE];
      assign res_in_data[p][j] = res_out_data[SOURCE];
      assign res_in_flags[p][j] = res_out_flags[SOURCE];
    end
  end

  // scan chains through the four tiles of a row
  logic [PIPES-1:0][CHAINS-1:0] tile_scan_in;
  logic [PIPES-1:0][CHAINS-1:0] tile_scan_out;

  for (genvar p = 0; p < PIPES; p++) begin : g_scan
    if (p % ROW_PIPES == 0) begin : g_head
      assign tile_scan_in[p] = scan_in[CHAINS*(p / ROW_PIPES) +: CHAINS];
    end else begin : g_link
      assign tile_scan_in[p] = tile_scan_out[p-1];
    end
  end

  assign scan_out = {tile_scan_out[PIPES-1], tile_scan_out[ROW_PIPES-1]};

  // reports to rename, pipes first and load ports after them
  logic [PIPES-1:0] wake_out_spec;

  for (genvar p = 0; p < PIPES; p++) begin : g_spec
    assign wake_out_spec[p] = |wake_out_mask[p];
  end

  assign disp_wake_valid = {load_wake_valid, wake_out_valid};
  assign disp_wake_spec = {{LOAD_PORTS{1'b1}}, wake_out_spec};
  assign disp_wake_tag = {load_wake_tag, wake_out_tag};
  assign disp_done_valid = {load_done_valid, rf_wb_valid};
  assign disp_done_tag = {load_done_tag, rf_wb_tag};

  // pipe tiles
  exu_pipe u_pipe0 (
    .clk(core_clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0]),
    .disp_valid(queue_valid[0]),
    .disp_uop(queue_uop[0]),
    .disp_credit(disp_credit[0]),
    .mode_queue_disable(queue_disable[0]),
    .mode_in_order(in_order_pick[0]),
    .wake_out_valid(wake_out_valid[0]),
    .wake_out_tag(wake_out_tag[0]),
    .wake_out_mask(wake_out_mask[0]),
    .wake_in_valid(wake_in_valid[0]),
    .wake_in_tag(wake_in_tag[0]),
    .wake_in_mask(wake_in_mask[0]),
    .res_out_data(res_out_data[0]),
    .res_out_flags(res_out_flags[0]),
    .res_in_data(res_in_data[0]),
    .res_in_flags(res_in_flags[0]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[1:0]),
    .rf_rd_tag(rf_rd_tag[15:0]),
    .rf_rd_data(rf_rd_data[127:0]),
    .rf_rd_flags(rf_rd_flags[7:0]),
    .rf_wb_valid(rf_wb_valid[0]),
    .rf_wb_tag(rf_wb_tag[7:0]),
    .rf_wb_data(rf_wb_data[63:0]),
    .rf_wb_flags(rf_wb_flags[3:0])
  );

  exu_pipe u_pipe1 (
    .clk(core_clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1]),
    .disp_valid(queue_valid[1]),
    .disp_uop(queue_uop[1]),
    .disp_credit(disp_credit[1]),
    .mode_queue_disable(queue_disable[1]),
    .mode_in_order(in_order_pick[1]),
    .wake_out_valid(wake_out_valid[1]),
    .wake_out_tag(wake_out_tag[1]),
    .wake_out_mask(wake_out_mask[1]),
    .wake_in_valid(wake_in_valid[1]),
    .wake_in_tag(wake_in_tag[1]),
    .wake_in_mask(wake_in_mask[1]),
    .res_out_data(res_out_data[1]),
    .res_out_flags(res_out_flags[1]),
    .res_in_data(res_in_data[1]),
    .res_in_flags(res_in_flags[1]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[3:2]),
    .rf_rd_tag(rf_rd_tag[31:16]),
    .rf_rd_data(rf_rd_data[255:128]),
    .rf_rd_flags(rf_rd_flags[15:8]),
    .rf_wb_valid(rf_wb_valid[1]),
    .rf_wb_tag(rf_wb_tag[15:8]),
    .rf_wb_data(rf_wb_data[127:64]),
    .rf_wb_flags(rf_wb_flags[7:4])
  );

  exu_pipe u_pipe2 (
    .clk(core_clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2]),
    .disp_valid(queue_valid[2]),
    .disp_uop(queue_uop[2]),
    .disp_credit(disp_credit[2]),
    .mode_queue_disable(queue_disable[2]),
    .mode_in_order(in_order_pick[2]),
    .wake_out_valid(wake_out_valid[2]),
    .wake_out_tag(wake_out_tag[2]),
    .wake_out_mask(wake_out_mask[2]),
    .wake_in_valid(wake_in_valid[2]),
    .wake_in_tag(wake_in_tag[2]),
    .wake_in_mask(wake_in_mask[2]),
    .res_out_data(res_out_data[2]),
    .res_out_flags(res_out_flags[2]),
    .res_in_data(res_in_data[2]),
    .res_in_flags(res_in_flags[2]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[5:4]),
    .rf_rd_tag(rf_rd_tag[47:32]),
    .rf_rd_data(rf_rd_data[383:256]),
    .rf_rd_flags(rf_rd_flags[23:16]),
    .rf_wb_valid(rf_wb_valid[2]),
    .rf_wb_tag(rf_wb_tag[23:16]),
    .rf_wb_data(rf_wb_data[191:128]),
    .rf_wb_flags(rf_wb_flags[11:8])
  );

  exu_pipe u_pipe3 (
    .clk(core_clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3]),
    .disp_valid(queue_valid[3]),
    .disp_uop(queue_uop[3]),
    .disp_credit(disp_credit[3]),
    .mode_queue_disable(queue_disable[3]),
    .mode_in_order(in_order_pick[3]),
    .wake_out_valid(wake_out_valid[3]),
    .wake_out_tag(wake_out_tag[3]),
    .wake_out_mask(wake_out_mask[3]),
    .wake_in_valid(wake_in_valid[3]),
    .wake_in_tag(wake_in_tag[3]),
    .wake_in_mask(wake_in_mask[3]),
    .res_out_data(res_out_data[3]),
    .res_out_flags(res_out_flags[3]),
    .res_in_data(res_in_data[3]),
    .res_in_flags(res_in_flags[3]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[7:6]),
    .rf_rd_tag(rf_rd_tag[63:48]),
    .rf_rd_data(rf_rd_data[511:384]),
    .rf_rd_flags(rf_rd_flags[31:24]),
    .rf_wb_valid(rf_wb_valid[3]),
    .rf_wb_tag(rf_wb_tag[31:24]),
    .rf_wb_data(rf_wb_data[255:192]),
    .rf_wb_flags(rf_wb_flags[15:12])
  );

  exu_pipe u_pipe4 (
    .clk(core_clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4]),
    .disp_valid(queue_valid[4]),
    .disp_uop(queue_uop[4]),
    .disp_credit(disp_credit[4]),
    .mode_queue_disable(queue_disable[4]),
    .mode_in_order(in_order_pick[4]),
    .wake_out_valid(wake_out_valid[4]),
    .wake_out_tag(wake_out_tag[4]),
    .wake_out_mask(wake_out_mask[4]),
    .wake_in_valid(wake_in_valid[4]),
    .wake_in_tag(wake_in_tag[4]),
    .wake_in_mask(wake_in_mask[4]),
    .res_out_data(res_out_data[4]),
    .res_out_flags(res_out_flags[4]),
    .res_in_data(res_in_data[4]),
    .res_in_flags(res_in_flags[4]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[9:8]),
    .rf_rd_tag(rf_rd_tag[79:64]),
    .rf_rd_data(rf_rd_data[639:512]),
    .rf_rd_flags(rf_rd_flags[39:32]),
    .rf_wb_valid(rf_wb_valid[4]),
    .rf_wb_tag(rf_wb_tag[39:32]),
    .rf_wb_data(rf_wb_data[319:256]),
    .rf_wb_flags(rf_wb_flags[19:16])
  );

  exu_pipe u_pipe5 (
    .clk(core_clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5]),
    .disp_valid(queue_valid[5]),
    .disp_uop(queue_uop[5]),
    .disp_credit(disp_credit[5]),
    .mode_queue_disable(queue_disable[5]),
    .mode_in_order(in_order_pick[5]),
    .wake_out_valid(wake_out_valid[5]),
    .wake_out_tag(wake_out_tag[5]),
    .wake_out_mask(wake_out_mask[5]),
    .wake_in_valid(wake_in_valid[5]),
    .wake_in_tag(wake_in_tag[5]),
    .wake_in_mask(wake_in_mask[5]),
    .res_out_data(res_out_data[5]),
    .res_out_flags(res_out_flags[5]),
    .res_in_data(res_in_data[5]),
    .res_in_flags(res_in_flags[5]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[11:10]),
    .rf_rd_tag(rf_rd_tag[95:80]),
    .rf_rd_data(rf_rd_data[767:640]),
    .rf_rd_flags(rf_rd_flags[47:40]),
    .rf_wb_valid(rf_wb_valid[5]),
    .rf_wb_tag(rf_wb_tag[47:40]),
    .rf_wb_data(rf_wb_data[383:320]),
    .rf_wb_flags(rf_wb_flags[23:20])
  );

  exu_pipe u_pipe6 (
    .clk(core_clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6]),
    .disp_valid(queue_valid[6]),
    .disp_uop(queue_uop[6]),
    .disp_credit(disp_credit[6]),
    .mode_queue_disable(queue_disable[6]),
    .mode_in_order(in_order_pick[6]),
    .wake_out_valid(wake_out_valid[6]),
    .wake_out_tag(wake_out_tag[6]),
    .wake_out_mask(wake_out_mask[6]),
    .wake_in_valid(wake_in_valid[6]),
    .wake_in_tag(wake_in_tag[6]),
    .wake_in_mask(wake_in_mask[6]),
    .res_out_data(res_out_data[6]),
    .res_out_flags(res_out_flags[6]),
    .res_in_data(res_in_data[6]),
    .res_in_flags(res_in_flags[6]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[13:12]),
    .rf_rd_tag(rf_rd_tag[111:96]),
    .rf_rd_data(rf_rd_data[895:768]),
    .rf_rd_flags(rf_rd_flags[55:48]),
    .rf_wb_valid(rf_wb_valid[6]),
    .rf_wb_tag(rf_wb_tag[55:48]),
    .rf_wb_data(rf_wb_data[447:384]),
    .rf_wb_flags(rf_wb_flags[27:24])
  );

  exu_pipe u_pipe7 (
    .clk(core_clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7]),
    .disp_valid(queue_valid[7]),
    .disp_uop(queue_uop[7]),
    .disp_credit(disp_credit[7]),
    .mode_queue_disable(queue_disable[7]),
    .mode_in_order(in_order_pick[7]),
    .wake_out_valid(wake_out_valid[7]),
    .wake_out_tag(wake_out_tag[7]),
    .wake_out_mask(wake_out_mask[7]),
    .wake_in_valid(wake_in_valid[7]),
    .wake_in_tag(wake_in_tag[7]),
    .wake_in_mask(wake_in_mask[7]),
    .res_out_data(res_out_data[7]),
    .res_out_flags(res_out_flags[7]),
    .res_in_data(res_in_data[7]),
    .res_in_flags(res_in_flags[7]),
    .ld_wake_valid(load_wake_valid),
    .ld_wake_tag(load_wake_tag),
    .ld_miss(load_miss),
    .ld_data(load_data),
    .rf_rd_valid(rf_rd_valid[15:14]),
    .rf_rd_tag(rf_rd_tag[127:112]),
    .rf_rd_data(rf_rd_data[1023:896]),
    .rf_rd_flags(rf_rd_flags[63:56]),
    .rf_wb_valid(rf_wb_valid[7]),
    .rf_wb_tag(rf_wb_tag[63:56]),
    .rf_wb_data(rf_wb_data[511:448]),
    .rf_wb_flags(rf_wb_flags[31:28])
  );

endmodule
