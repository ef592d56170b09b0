module pass_sequencer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [1:0]          start_shift,
  output logic                done,
  output logic [4:0]          exponent,

  input  logic                rb_req,
  input  logic [5:0]          rb_row,
  input  logic [5:0]          rb_word,
  output logic                rb_valid,

  output logic [LANES-1:0]    read_valid,
  output logic [LANES*3-1:0]  read_bank,
  output logic [LANES*9-1:0]  read_addr,

  output logic [LANES-1:0]    select_valid,
  output logic [LANES*3-1:0]  select_bank,
  output logic                select_word_pairs,

  output logic [5:0]          twiddle,
  output logic [1:0]          scale,
  input  logic [LANES-1:0]    lane_big1,
  input  logic [LANES-1:0]    lane_big2,

  output logic                write_valid,
  output logic                write_word_pairs,
  output logic                write_last_pass,
  output logic [LANES*12-1:0] write_word
);

  localparam int ISSUES = 4096 / LANES;

  // idle cycles after each pass, so that the next pass reads only after the last write-back
  localparam int GAP = 10;
  localparam int LAST_PASS = 12;

  // pass and step counters
  logic        running;
  logic [3:0]  pass;
  logic [11:0] step;
  logic        issue;
  logic        issue_first;
  logic        issue_last;

  assign issue = running && (step < 12'(ISSUES));
  assign issue_first = issue && (step == 12'd0) && (pass != 4'd0);
  assign issue_last = issue && (step == 12'(ISSUES - 1)) && (pass == 4'(LAST_PASS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= '0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      pass <= '0;
      step <= '0;
    end else if (running) begin
      if (issue_last) begin
        running <= 1'b0;
      end
      if (step == 12'(ISSUES + GAP - 1)) begin
        step <= '0;
        pass <= pass + 4'd1;
      end else begin
        step <= step + 12'd1;
      end
    end
  end

  // read addresses of the issue cycle
  logic [LANES*12-1:0] issue_word;
  logic [LANES*3-1:0]  issue_bank;
  logic [5:0]          issue_twiddle;

  group_address #(
    .LANES(LANES)
  ) u_read_address (
    .pass   (pass),
    .count  (step[10:0]),
    .word   (issue_word),
    .bank   (issue_bank),
    .twiddle(issue_twiddle)
  );

  // issue register, shared with read-back
  logic [2:0] rb_bank;

  assign rb_bank = rb_word[2:0] ^ rb_word[5:3] ^ rb_row[2:0] ^ rb_row[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (issue) begin
      read_valid <= '1;
    end else begin
      read_valid <= LANES'(rb_req);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int s = 0; s < LANES; s++) begin
        read_addr[s*9 +: 9] <= {issue_word[s*12+6 +: 6], issue_word[s*12+3 +: 3]};
      end
      read_bank <= issue_bank;
    end else begin
      read_addr <= {LANES{rb_row, rb_word[5:3]}};
      read_bank <= {LANES{rb_bank}};
    end
  end

  // control pipeline, stage k holds what the datapath works on in loop cycle k
  logic [8:0]  valid_stage;
  logic [6:0]  first_stage;
  logic [11:0] last_stage;
  logic [4:0]  rb_stage;
  logic [3:0]  pass_stage [9];
  logic [10:0] count_stage [9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
      rb_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:0], issue};
      first_stage <= {first_stage[5:0], issue_first};
      last_stage <= {last_stage[10:0], issue_last};
      rb_stage <= {rb_stage[3:0], rb_req && !issue};
    end
  end

  always_ff @(posedge clk) begin
    pass_stage[0] <= pass;
    count_stage[0] <= step[10:0];
    for (int k = 1; k < 9; k++) begin
      pass_stage[k] <= pass_stage[k-1];
      count_stage[k] <= count_stage[k-1];
    end
  end

  // read crossbar selects, decoded in cycle 2
  logic [LANES*3-1:0] bank_stage1;
  logic [LANES*3-1:0] bank_stage2;
  logic [LANES-1:0]   slot_stage1;
  logic [LANES-1:0]   slot_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage1 <= '0;
      slot_stage2 <= '0;
    end else begin
      slot_stage1 <= read_valid;
      slot_stage2 <= slot_stage1;
    end
  end

  always_ff @(posedge clk) begin
    bank_stage1 <= read_bank;
    bank_stage2 <= bank_stage1;
  end

  assign select_valid = slot_stage2;
  assign select_bank = bank_stage2;
  assign select_word_pairs = rb_stage[2] || (pass_stage[2] == 4'd6);

  // twiddle index, looked up by the lanes in cycle 3
  logic [5:0] twiddle_stage [4];

  always_ff @(posedge clk) begin
    twiddle_stage[0] <= issue_twiddle;
    for (int k = 1; k < 4; k++) begin
      twiddle_stage[k] <= twiddle_stage[k-1];
    end
  end

  assign twiddle = twiddle_stage[3];

  // pass shift and block exponent
  logic       big1;
  logic       big2;
  logic [1:0] next_scale;

  assign next_scale = big2 ? 2'd2 : (big1 ? 2'd1 : 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
      exponent <= '0;
      big1 <= 1'b0;
      big2 <= 1'b0;
    end else if (start) begin
      scale <= start_shift;
      exponent <= 5'(start_shift);
      big1 <= 1'b0;
      big2 <= 1'b0;
    end else if (first_stage[6]) begin
      scale <= next_scale;
      exponent <= exponent + 5'(next_scale);
      big1 <= 1'b0;
      big2 <= 1'b0;
    end else if (valid_stage[8]) begin
      big1 <= big1 || (|lane_big1);
      big2 <= big2 || (|lane_big2);
    end
  end

  // write-back addresses, rebuilt in cycle 8
  group_address #(
    .LANES(LANES)
  ) u_write_address (
    .pass   (pass_stage[8]),
    .count  (count_stage[8]),
    .word   (write_word),
    .bank   (),
    .twiddle()
  );

  assign write_valid = valid_stage[8];
  assign write_word_pairs = (pass_stage[8] == 4'd6);
  assign write_last_pass = (pass_stage[8] == 4'(LAST_PASS));

  assign rb_valid = rb_stage[4];
  assign done = last_stage[11];

endmodule
