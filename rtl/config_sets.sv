module config_sets (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  in_data,
  input  logic [9:0]   stage_enable,
  input  logic         pending_load,
  input  logic         active_load,
  input  logic         snapshot_load,
  input  logic [3:0]   channel,
  output logic [31:0]  channel_phasor,
  output logic [15:0]  slope,
  output logic [6:0]   period_count,
  output logic [111:0] ds_slots,
  output logic [6:0]   ds_period_count
);

  localparam logic [31:0] PHASOR_RESET = 32'h7FFF_0000;
  localparam logic [6:0] PERIOD_COUNT_RESET = 7'd64;

  // staging of body beats 0 to 9 until the packet proves correct
  logic [111:0] staged_slots;
  logic [511:0] staged_phasors;

  for (genvar beat = 0; beat < 10; beat++) begin : g_stage
    logic stage_clk;

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[beat]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    logic [63:0] body;

    always_ff @(posedge stage_clk) begin
      body <= in_data;
    end

    if (beat < 2) begin : g_slots
      assign staged_slots[56*beat +: 56] = body[55:0];
    end else begin : g_phasors
      assign staged_phasors[64*(beat-2) +: 64] = body;
    end
  end

  // pending set, loaded at the last beat of a correct configuration packet
  logic         pending_clk;
  logic [111:0] pending_slots;
  logic [511:0] pending_phasors;
  logic [15:0]  pending_slope;
  logic [6:0]   pending_period_count;

  // the set gates also open in reset, so a simulation that starts with rst_n already low
  // (no falling edge) still loads the reset values
  clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (pending_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        pending_slots[7*c +: 7] <= 7'(8*c);
      end
      pending_phasors      <= {16{PHASOR_RESET}};
      pending_slope        <= '0;
      pending_period_count <= PERIOD_COUNT_RESET;
    end else begin
      pending_slots        <= staged_slots;
      pending_phasors      <= staged_phasors;
      pending_slope        <= in_data[15:0];
      pending_period_count <= in_data[22:16];
    end
  end

  // active set, taken from the pending set at the header of period 0
  logic         active_clk;
  logic [111:0] active_slots;
  logic [511:0] active_phasors;

  clock_gate u_active_gate (
    .clk        (clk),
    .enable     (active_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        active_slots[7*c +: 7] <= 7'(8*c);
      end
      active_phasors <= {16{PHASOR_RESET}};
      slope          <= '0;
      period_count   <= PERIOD_COUNT_RESET;
    end else begin
      active_slots   <= pending_slots;
      active_phasors <= pending_phasors;
      slope          <= pending_slope;
      period_count   <= pending_period_count;
    end
  end

  assign channel_phasor = active_phasors[32*channel +: 32];

  // copy for the store, held until the last write of the completed dataset
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_load),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    ds_slots        <= active_slots;
    ds_period_count <= period_count;
  end

endmodule
