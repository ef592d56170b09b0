module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_valid,
  input  logic [127:0] result,
  output logic         result_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [31:0]  out_data,
  input  logic         out_ready
);

  // three results: the one on the port and two waiting
  logic [127:0] entry [3];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [1:0]   count;
  logic [1:0]   word;

  logic push;
  logic sent;
  logic pop;

  assign result_ready = (count != 2'd3);
  assign push         = result_valid && result_ready;
  assign sent         = out_valid && out_ready;
  assign pop          = sent && (word == 2'd3);

  function automatic logic [1:0] wrap_next(input logic [1:0] index);
    wrap_next = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= result;
    end
  end

  // next word on the port
  logic         load;
  logic [1:0]   load_entry;
  logic [1:0]   load_word;
  logic [127:0] load_result;

  always_comb begin
    load       = 1'b0;
    load_entry = head;
    load_word  = 2'd0;
    if (!out_valid) begin
      load = (count != 2'd0);
    end else if (sent) begin
      if (word != 2'd3) begin
        load      = 1'b1;
        load_word = word + 2'd1;
      end else begin
        load       = (count >= 2'd2);
        load_entry = wrap_next(head);
      end
    end
    case (load_entry)
      2'd0: load_result = entry[0];
      2'd1: load_result = entry[1];
      default: load_result = entry[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      word      <= '0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= '0;
    end else begin
      if (push) begin
        tail <= wrap_next(tail);
      end
      if (pop) begin
        head <= wrap_next(head);
      end
      count <= count + {1'b0, push} - {1'b0, pop};

      if (load) begin
        out_valid <= 1'b1;
        out_last  <= (load_word == 2'd3);
        out_data  <= load_result[32*load_word +: 32];
        word      <= load_word;
      end else if (sent) begin
        out_valid <= 1'b0;
        out_last  <= 1'b0;
      end
    end
  end

endmodule
