module write_crossbar #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                load_valid,
  input  logic [5:0]          load_row,
  input  logic [3:0]          load_group,
  input  logic [255:0]        load_data,

  input  logic                write_valid,
  input  logic                write_word_pairs,
  input  logic                write_last_pass,
  input  logic [LANES*12-1:0] write_word,
  input  logic [LANES*32-1:0] lane_lower,
  input  logic [LANES*32-1:0] lane_upper,

  output logic [7:0]          bank_write,
  output logic [8*9-1:0]      bank_addr,
  output logic [8*64-1:0]     bank_data,
  output logic [8*4-1:0]      bank_match,

  output logic [LANES-1:0]    last_valid,
  output logic [LANES*6-1:0]  last_row,
  output logic [LANES*6-1:0]  last_word,
  output logic [LANES*64-1:0] last_data
);

  // the loader writes four words a cycle at either lane count
  localparam int SLOTS = 4;

  // words of the lanes in slot order
  logic [63:0] lane_word [LANES];

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (write_word_pairs) begin
        lane_word[slot] = {lane_upper[slot*32 +: 32], lane_lower[slot*32 +: 32]};
      end else if (slot[0] == 1'b0) begin
        lane_word[slot] = {lane_lower[(slot | 1)*32 +: 32], lane_lower[(slot & ~1)*32 +: 32]};
      end else begin
        lane_word[slot] = {lane_upper[(slot | 1)*32 +: 32], lane_upper[(slot & ~1)*32 +: 32]};
      end
    end
  end

  // next slot contents
  logic [SLOTS-1:0] next_valid;
  logic [11:0]      next_word [SLOTS];
  logic [63:0]      next_data [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (load_valid) begin
        next_valid[slot] = 1'b1;
        next_word[slot] = {load_row, load_group, 2'(slot)};
        next_data[slot] = load_data[slot*64 +: 64];
      end else if (slot < LANES) begin
        next_valid[slot] = write_valid;
        next_word[slot] = write_word[slot*12 +: 12];
        next_data[slot] = lane_word[slot];
      end else begin
        next_valid[slot] = 1'b0;
        next_word[slot] = '0;
        next_data[slot] = '0;
      end
    end
  end

  // first write register
  logic [SLOTS-1:0] slot_valid;
  logic             slot_last;
  logic [8:0]       slot_addr [SLOTS];
  logic [2:0]       slot_bank [SLOTS];
  logic [63:0]      slot_data [SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_last <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      slot_last <= write_valid && write_last_pass && !load_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_addr[slot] <= {next_word[slot][11:6], next_word[slot][5:3]};
      slot_bank[slot] <= next_word[slot][2:0] ^ next_word[slot][5:3] ^ next_word[slot][8:6] ^ next_word[slot][11:9];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        gated_clk;
    logic [63:0] data_register;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (next_valid[slot]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_register <= next_data[slot];
    end

    assign slot_data[slot] = data_register;
  end

  // pass 12 words as written
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      last_valid[slot] = slot_valid[slot] && slot_last;
      last_row[slot*6 +: 6] = slot_addr[slot][8:3];
      last_word[slot*6 +: 6] = {slot_addr[slot][2:0], slot_bank[slot] ^ slot_addr[slot][2:0] ^ slot_addr[slot][5:3] ^ slot_addr[slot][8:6]};
      last_data[slot*64 +: 64] = slot_data[slot];
    end
  end

  // slot to bank, an and-or per bank pin edge
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank] = 1'b0;
      bank_addr[bank*9 +: 9] = '0;
      bank_data[bank*64 +: 64] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bank_match[bank*SLOTS+slot] = slot_valid[slot] && (slot_bank[slot] == 3'(bank));
        bank_write[bank] = bank_write[bank] | bank_match[bank*SLOTS+slot];
        bank_addr[bank*9 +: 9] = bank_addr[bank*9 +: 9] | ({9{bank_match[bank*SLOTS+slot]}} & slot_addr[slot]);
        bank_data[bank*64 +: 64] = bank_data[bank*64 +: 64] | ({64{bank_match[bank*SLOTS+slot]}} & slot_data[slot]);
      end
    end
  end

endmodule
