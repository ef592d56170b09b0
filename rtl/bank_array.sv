module bank_array
  import pandeirox_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [MACRO_CTL_WIDTH-1:0] macro_ctl,
  input  logic [BIST_OP_WIDTH-1:0]   bist_op,
  output logic [7:0]                 bist_fail,

  input  logic [LANES-1:0]           read_valid,
  input  logic [LANES*3-1:0]         read_bank,
  input  logic [LANES*9-1:0]         read_addr,

  input  logic [7:0]                 write_request,
  input  logic [8*9-1:0]             write_addr,
  input  logic [8*64-1:0]            write_next,
  input  logic [8*4-1:0]             write_match,

  output logic [8*64-1:0]            bank_data
);

  logic [7:0]  men;
  logic [7:0]  wen;
  logic [7:0]  ren;
  logic [8:0]  addr [8];
  logic [63:0] write_data [8];
  logic [63:0] dout [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    // read requests of the issue register for this bank
    logic [LANES-1:0] read_match;
    logic             read_request;
    logic [8:0]       read_select;

    always_comb begin
      read_select = '0;
      for (int slot = 0; slot < LANES; slot++) begin
        read_match[slot] = read_valid[slot] && (read_bank[slot*3 +: 3] == 3'(b));
        read_select = read_select | ({9{read_match[slot]}} & read_addr[slot*9 +: 9]);
      end
    end

    assign read_request = |read_match;

    // per-bank address register, shared by reads and writes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men[b] <= 1'b0;
        wen[b] <= 1'b0;
        ren[b] <= 1'b0;
      end else begin
        men[b] <= read_request || write_request[b];
        wen[b] <= write_request[b];
        ren[b] <= read_request && !write_request[b];
      end
    end

    always_ff @(posedge clk) begin
      addr[b] <= write_request[b] ? write_addr[b*9 +: 9] : read_select;
    end

    // second write register
    logic write_clk;

    clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_request[b]),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    logic [63:0] write_register;

    always_ff @(posedge write_clk) begin
      write_register <= write_next[b*64 +: 64];
    end

    assign write_data[b] = write_register;

    // local copy of test_mode, kept off the chains like its synchronizer,
    // because the synchronized bit is far away at the west end
    logic local_test_mode;

    always_ff @(posedge clk) begin
      local_test_mode <= test_mode;
    end

    // read-data register, held in test mode
    logic        read_pending;
    logic        read_clk;
    logic [63:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= men[b] && ren[b];
      end
    end

    clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_pending && !local_test_mode),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= dout[b];
    end

    // test mode shows the last write data in place of the macro. the select is
    // a scan flop, so capture can also pass the read-data register through
    logic bypass_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bypass_select <= 1'b0;
      end else begin
        bypass_select <= local_test_mode;
      end
    end

    assign bank_data[b*64 +: 64] = (local_test_mode && bypass_select) ? write_data[b] : read_data;

    // never two accesses to one bank in one cycle
    logic [LANES+3:0] requests;

    assign requests = {write_match[b*4 +: 4], read_match};

    assert property (@(posedge clk) disable iff (!rst_n) (requests & (requests - 1'b1)) == '0)
      else $error("bank %0d: two accesses in one cycle", b);
  end

  // banks
  sram_512x64 u_bank0 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (ren[0]),
    .addr      (addr[0]),
    .din       (write_data[0]),
    .dout      (dout[0]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[0])
  );

  sram_512x64 u_bank1 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (ren[1]),
    .addr      (addr[1]),
    .din       (write_data[1]),
    .dout      (dout[1]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[1])
  );

  sram_512x64 u_bank2 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[2]),
    .wen       (wen[2]),
    .ren       (ren[2]),
    .addr      (addr[2]),
    .din       (write_data[2]),
    .dout      (dout[2]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[2])
  );

  sram_512x64 u_bank3 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[3]),
    .wen       (wen[3]),
    .ren       (ren[3]),
    .addr      (addr[3]),
    .din       (write_data[3]),
    .dout      (dout[3]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[3])
  );

  sram_512x64 u_bank4 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[4]),
    .wen       (wen[4]),
    .ren       (ren[4]),
    .addr      (addr[4]),
    .din       (write_data[4]),
    .dout      (dout[4]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[4])
  );

  sram_512x64 u_bank5 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[5]),
    .wen       (wen[5]),
    .ren       (ren[5]),
    .addr      (addr[5]),
    .din       (write_data[5]),
    .dout      (dout[5]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[5])
  );

  sram_512x64 u_bank6 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[6]),
    .wen       (wen[6]),
    .ren       (ren[6]),
    .addr      (addr[6]),
    .din       (write_data[6]),
    .dout      (dout[6]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[6])
  );

  sram_512x64 u_bank7 (
    .clk       (clk),
    .bist_rst_n(bist_rst_n),
    .macro_ctl (macro_ctl),
    .men       (men[7]),
    .wen       (wen[7]),
    .ren       (ren[7]),
    .addr      (addr[7]),
    .din       (write_data[7]),
    .dout      (dout[7]),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[7])
  );

endmodule
