// Configuration unit: command parser on ctrl_clk, register file on clk
module fsync_cfg (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_last,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  input  logic        apply,
  output logic [7:0]  threshold,
  output logic [3:0]  window,
  output logic [3:0]  lock_count,
  output logic [3:0]  unlock_count,
  output logic [17:0] scramble_x0,
  output logic [17:0] scramble_x1,

  input  logic [6:0]  len_index,
  output logic [8:0]  len_slots,

  input  logic        stat_locked,
  input  logic        stat_pred,
  input  logic [3:0]  stat_hits,
  input  logic [3:0]  stat_misses,
  input  logic [23:0] stat_freq,

  input  logic        ev_header,
  input  logic        ev_miss,
  input  logic        ev_tag_error,
  input  logic        ev_est_error
);

  // Crossing
  logic        request;
  logic [7:0]  access_address;
  logic [17:0] access_data;
  logic        access_write;
  logic        access_first;
  logic        acknowledge;
  logic        served;
  logic        core_active;
  logic [31:0] read_data;

  fsync_cfg_parser parser (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst(ctrl_rst),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .request(request),
    .access_address(access_address),
    .access_data(access_data),
    .access_write(access_write),
    .access_first(access_first),
    .acknowledge(acknowledge),
    .served(served),
    .core_active(core_active),
    .read_data(read_data)
  );

  fsync_cfg_regs regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(request),
    .access_address(access_address),
    .access_data(access_data),
    .access_write(access_write),
    .access_first(access_first),
    .acknowledge(acknowledge),
    .served(served),
    .core_active(core_active),
    .read_data(read_data),
    .apply(apply),
    .threshold(threshold),
    .window(window),
    .lock_count(lock_count),
    .unlock_count(unlock_count),
    .scramble_x0(scramble_x0),
    .scramble_x1(scramble_x1),
    .len_index(len_index),
    .len_slots(len_slots),
    .stat_locked(stat_locked),
    .stat_pred(stat_pred),
    .stat_hits(stat_hits),
    .stat_misses(stat_misses),
    .stat_freq(stat_freq),
    .ev_header(ev_header),
    .ev_miss(ev_miss),
    .ev_tag_error(ev_tag_error),
    .ev_est_error(ev_est_error)
  );

endmodule
