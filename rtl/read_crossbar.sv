module read_crossbar #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES-1:0]    select_valid,
  input  logic [LANES*3-1:0]  select_bank,
  input  logic                select_word_pairs,

  input  logic [8*64-1:0]     bank_data,

  output logic [LANES*32-1:0] lower,
  output logic [LANES*32-1:0] upper
);

  // source of each lane input: slot and half
  logic [LANES-1:0] lower_slot_valid;
  logic [LANES-1:0] upper_slot_valid;
  logic [2:0]       lower_bank [LANES];
  logic [2:0]       upper_bank [LANES];
  logic [LANES-1:0] lower_half;
  logic [LANES-1:0] upper_half;

  // lanes pair the same half of two words, except in the last row pass and read-back, where a lane takes one whole word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_word_pairs) begin
        lower_slot_valid[lane] = select_valid[lane];
        upper_slot_valid[lane] = select_valid[lane];
        lower_bank[lane] = select_bank[lane*3 +: 3];
        upper_bank[lane] = select_bank[lane*3 +: 3];
        lower_half[lane] = 1'b0;
        upper_half[lane] = 1'b1;
      end else begin
        lower_slot_valid[lane] = select_valid[lane & ~1];
        upper_slot_valid[lane] = select_valid[lane | 1];
        lower_bank[lane] = select_bank[(lane & ~1)*3 +: 3];
        upper_bank[lane] = select_bank[(lane | 1)*3 +: 3];
        lower_half[lane] = lane[0];
        upper_half[lane] = lane[0];
      end
    end
  end

  // one-hot selects, bank-major with the half in bit 0
  logic [15:0] lower_select [LANES];
  logic [15:0] upper_select [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lower_select[lane] <= '0;
        upper_select[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 8; bank++) begin
          for (int half = 0; half < 2; half++) begin
            lower_select[lane][bank*2+half] <= lower_slot_valid[lane] && (lower_bank[lane] == 3'(bank)) && (lower_half[lane] == half[0]);
            upper_select[lane][bank*2+half] <= upper_slot_valid[lane] && (upper_bank[lane] == 3'(bank)) && (upper_half[lane] == half[0]);
          end
        end
      end
    end
  end

  // and-or chain along each bank row, banks 0 to 3 and banks 4 to 7
  function automatic logic [31:0] row_chain(input logic [8*64-1:0] data, input logic [15:0] select, input int first);
    logic [31:0] chain;
    chain = '0;
    for (int bank = first; bank < first + 4; bank++) begin
      chain = chain | ({32{select[bank*2]}} & data[bank*64 +: 32]) | ({32{select[bank*2+1]}} & data[bank*64+32 +: 32]);
    end
    return chain;
  endfunction

  // lane input registers
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lower[lane*32 +: 32] <= row_chain(bank_data, lower_select[lane], 0) | row_chain(bank_data, lower_select[lane], 4);
      upper[lane*32 +: 32] <= row_chain(bank_data, upper_select[lane], 0) | row_chain(bank_data, upper_select[lane], 4);
    end
  end

endmodule
