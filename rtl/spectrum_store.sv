module spectrum_store
  import pandeirox_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [MACRO_CTL_WIDTH-1:0] macro_ctl,
  input  logic [BIST_OP_WIDTH-1:0]   bist_op,
  output logic [7:0]                 bist_fail,
  input  logic                       st_wr_en,
  input  logic                       st_wr_half,
  input  logic [3:0]                 st_wr_channel,
  input  logic [5:0]                 st_wr_period,
  input  logic [31:0]                st_wr_data,
  input  logic                       ds_complete,
  input  logic                       ds_half,
  input  logic [111:0]               ds_slots,
  input  logic [6:0]                 ds_period_count,
  input  logic [7:0]                 ds_errors,
  output logic [1:0]                 half_full,
  output logic                       ready_valid,
  output logic [111:0]               ready_slots,
  output logic [6:0]                 ready_period_count,
  output logic [7:0]                 ready_errors,
  input  logic                       ld_rd_en,
  input  logic [7:0]                 ld_rd_addr,
  output logic [127:0]               ld_rd_data,
  input  logic                       ld_release
);

  // half bookkeeping
  logic head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= '0;
      head      <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (ds_complete && (ds_half == 1'(h))) begin
          half_full[h] <= 1'b1;
        end else if (ld_release && (head == 1'(h))) begin
          half_full[h] <= 1'b0;
        end
      end
      if (ld_release) begin
        head <= !head;
      end
    end
  end

  assign ready_valid = half_full[head];

  // dataset description beside each half
  logic [111:0] half_slots        [2];
  logic [6:0]   half_period_count [2];
  logic [7:0]   half_errors       [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         copy_clk;
    logic [111:0] slots;
    logic [6:0]   period_count;
    logic [7:0]   errors;

    clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (ds_complete && (ds_half == 1'(h))),
      .test_enable(scan_en),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      slots        <= ds_slots;
      period_count <= ds_period_count;
      errors       <= ds_errors;
    end

    assign half_slots[h] = slots;
    assign half_period_count[h] = period_count;
    assign half_errors[h] = errors;
  end

  assign ready_slots = half_slots[head];
  assign ready_period_count = half_period_count[head];
  assign ready_errors = half_errors[head];

  // macro access: writes from the ingress, reads of the head half for the loader
  logic [7:0] half_addr  [2];
  logic [7:0] macro_men;
  logic [7:0] macro_wen;
  logic [7:0] macro_ren;
  logic [1:0] half_write;
  logic [1:0] half_read;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_write[h] = st_wr_en && (st_wr_half == 1'(h));
      half_read[h]  = ld_rd_en && (head == 1'(h));
      half_addr[h]  = half_write[h] ? {st_wr_channel[3:2], st_wr_period} : ld_rd_addr;
    end
    for (int m = 0; m < 8; m++) begin
      macro_wen[m] = half_write[m/4] && (st_wr_channel[1:0] == 2'(m%4));
      macro_ren[m] = half_read[m/4];
      macro_men[m] = macro_wen[m] || macro_ren[m];
    end
  end

  logic [31:0] macro_dout [8];

  sram_256x32 u_store0 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[0]),
    .wen       (macro_wen[0]),
    .ren       (macro_ren[0]),
    .addr      (half_addr[0]),
    .din       (st_wr_data),
    .dout      (macro_dout[0]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[0])
  );

  sram_256x32 u_store1 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[1]),
    .wen       (macro_wen[1]),
    .ren       (macro_ren[1]),
    .addr      (half_addr[0]),
    .din       (st_wr_data),
    .dout      (macro_dout[1]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[1])
  );

  sram_256x32 u_store2 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[2]),
    .wen       (macro_wen[2]),
    .ren       (macro_ren[2]),
    .addr      (half_addr[0]),
    .din       (st_wr_data),
    .dout      (macro_dout[2]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[2])
  );

  sram_256x32 u_store3 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[3]),
    .wen       (macro_wen[3]),
    .ren       (macro_ren[3]),
    .addr      (half_addr[0]),
    .din       (st_wr_data),
    .dout      (macro_dout[3]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[3])
  );

  sram_256x32 u_store4 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[4]),
    .wen       (macro_wen[4]),
    .ren       (macro_ren[4]),
    .addr      (half_addr[1]),
    .din       (st_wr_data),
    .dout      (macro_dout[4]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[4])
  );

  sram_256x32 u_store5 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[5]),
    .wen       (macro_wen[5]),
    .ren       (macro_ren[5]),
    .addr      (half_addr[1]),
    .din       (st_wr_data),
    .dout      (macro_dout[5]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[5])
  );

  sram_256x32 u_store6 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[6]),
    .wen       (macro_wen[6]),
    .ren       (macro_ren[6]),
    .addr      (half_addr[1]),
    .din       (st_wr_data),
    .dout      (macro_dout[6]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[6])
  );

  sram_256x32 u_store7 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (macro_men[7]),
    .wen       (macro_wen[7]),
    .ren       (macro_ren[7]),
    .addr      (half_addr[1]),
    .din       (st_wr_data),
    .dout      (macro_dout[7]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[7])
  );

  // read registers beside each half
  // in test mode their clock runs only in shift, so no unknown macro output reaches a chain
  logic [1:0]   read_capture;
  logic         read_half;
  logic [127:0] read_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
      read_half    <= 1'b0;
    end else begin
      read_capture <= half_read;
      if (|read_capture) begin
        read_half <= read_capture[1];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_read
    logic         read_clk;
    logic [127:0] data;
    logic         local_test_mode;

    // local copy of test_mode, kept off the chains like its synchronizer
    always_ff @(posedge clk) begin
      local_test_mode <= test_mode;
    end

    clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_capture[h] && !local_test_mode),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= {macro_dout[4*h+3], macro_dout[4*h+2], macro_dout[4*h+1], macro_dout[4*h]};
    end

    assign read_data[h] = data;
  end

  assign ld_rd_data = read_data[read_half];

  // a write and a read never meet in one half, and writes never enter a full half
  property write_apart_from_read;
    @(posedge clk) st_wr_en && ld_rd_en |-> st_wr_half != head;
  endproperty

  property write_into_free_half;
    @(posedge clk) st_wr_en |-> !half_full[st_wr_half];
  endproperty

  assert property (write_apart_from_read)
    else $error("store write and read in the same half");

  assert property (write_into_free_half)
    else $error("store write into a full half");

endmodule
