module search_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ready_valid,
  output logic load_start,
  input  logic load_done,
  output logic pass_start,
  input  logic pass_done,
  output logic peak_start,
  input  logic peak_done
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PASSES,
    PEAK
  } state_t;

  state_t state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      peak_start <= 1'b0;
    end else begin
      load_start <= 1'b0;
      pass_start <= 1'b0;
      peak_start <= 1'b0;
      case (state)
        IDLE: begin
          if (ready_valid) begin
            state      <= LOAD;
            load_start <= 1'b1;
          end
        end
        LOAD: begin
          if (load_done) begin
            state      <= PASSES;
            pass_start <= 1'b1;
          end
        end
        PASSES: begin
          if (pass_done) begin
            state      <= PEAK;
            peak_start <= 1'b1;
          end
        end
        PEAK: begin
          if (peak_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
