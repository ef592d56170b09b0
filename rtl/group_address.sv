module group_address #(
  parameter int LANES = 4
) (
  input  logic [3:0]          pass,
  input  logic [10:0]         count,
  output logic [LANES*12-1:0] word,
  output logic [LANES*3-1:0]  bank,
  output logic [5:0]          twiddle
);

  // address vectors of one pass, 12 bits each as {r[5:0], w[5:0]}:
  // [0] own, [1] partner, [2] z for c0, [3..11] v1..v9 for c1..c9
  function automatic logic [143:0] pass_vectors(input int p);
    logic [143:0] vectors;
    int own;
    int partner;
    int z;
    int image;
    int slot;

    if (p < 6) begin
      own = 5 - p;
      image = own % 3;
      partner = 6 + (image + 1) % 3;
      z = 6 + (image + 2) % 3;
    end else if (p == 6) begin
      // the last row pass pairs the halves of a word, and r0, r1 stand in for own and partner
      own = 6;
      partner = 7;
      z = 8;
    end else begin
      own = 6 + 12 - p;
      image = (12 - p) % 3;
      partner = (image + 1) % 3;
      z = (image + 2) % 3;
    end

    vectors = '0;
    vectors[0*12 +: 12] = 12'(1) << own;
    vectors[1*12 +: 12] = 12'(1) << partner;
    vectors[2*12 +: 12] = 12'(1) << z;
    slot = 3;
    for (int position = 0; position < 12; position++) begin
      if (position != own && position != partner && position != z) begin
        vectors[slot*12 +: 12] = 12'(1) << position;
        if (position % 3 == z % 3) begin
          vectors[slot*12 +: 12] = vectors[slot*12 +: 12] | (12'(1) << z);
        end
        slot++;
      end
    end
    return vectors;
  endfunction

  function automatic logic [13*144-1:0] vector_table();
    logic [13*144-1:0] table_bits;
    for (int p = 0; p < 13; p++) begin
      table_bits[p*144 +: 144] = pass_vectors(p);
    end
    return table_bits;
  endfunction

  localparam logic [13*144-1:0] VECTORS = vector_table();

  // vectors of the current pass
  logic [143:0] selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < 13; p++) begin
      if (pass == 4'(p)) begin
        selected = VECTORS[p*144 +: 144];
      end
    end
  end

  // group and pair from the issue count
  logic [9:0] group;
  logic       pair;

  if (LANES == 4) begin : g_four
    assign group = count[9:0];
    assign pair = 1'b0;
  end else begin : g_two
    assign group = {count[10:2], count[0]};
    assign pair = count[1];
  end

  // base word of the group
  logic [11:0] base;

  always_comb begin
    base = '0;
    for (int k = 0; k < 10; k++) begin
      if (group[k]) begin
        base = base ^ selected[(k+2)*12 +: 12];
      end
    end
  end

  // words of the issue cycle
  logic [11:0] own_vector;
  logic [11:0] partner_vector;

  assign own_vector = selected[0 +: 12];
  assign partner_vector = selected[12 +: 12];

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      logic [11:0] address;
      if (LANES == 4) begin
        address = base ^ (s[0] ? own_vector : 12'd0) ^ (s[1] ? partner_vector : 12'd0);
      end else begin
        address = base ^ (pair ? partner_vector : 12'd0) ^ (s[0] ? own_vector : 12'd0);
      end
      word[s*12 +: 12] = address;
      bank[s*3 +: 3] = address[2:0] ^ address[5:3] ^ address[8:6] ^ address[11:9];
    end
  end

  // twiddle index: top t bits of w (rows) or r (columns), bit-reversed, at the top of e
  logic [5:0] position;
  logic [5:0] reversed;
  logic [2:0] stage;

  assign position = (pass < 4'd7) ? base[5:0] : base[11:6];
  assign stage = (pass < 4'd7) ? pass[2:0] : 3'(pass - 4'd7);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      reversed[j] = position[5 - j];
    end
  end

  assign twiddle = 6'(reversed << (3'd6 - stage));

endmodule
