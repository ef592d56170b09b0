module peak_unit #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                search_start,
  input  logic [LANES-1:0]    last_valid,
  input  logic [LANES*6-1:0]  last_row,
  input  logic [LANES*6-1:0]  last_word,
  input  logic [LANES*64-1:0] last_data,
  input  logic                start,
  input  logic [4:0]          exponent,
  input  logic [7:0]          errors,
  output logic                rb_req,
  output logic [5:0]          rb_row,
  output logic [5:0]          rb_word,
  input  logic                rb_valid,
  input  logic [63:0]         rb_data,
  output logic                result_valid,
  output logic [127:0]        result,
  input  logic                result_ready,
  output logic                done
);

  localparam int VALUES = 2 * LANES;
  localparam int GROUPS = LANES / 2;
  localparam int KEY_BITS = 46;

  function automatic logic [5:0] reverse6(input logic [5:0] x);
    for (int i = 0; i < 6; i++) begin
      reverse6[i] = x[5-i];
    end
  endfunction

  // input registers; lane 0 also carries read-back words
  logic             input_clk;
  logic [LANES-1:0] input_valid;
  logic             input_readback;
  logic [5:0]       input_row  [LANES];
  logic [5:0]       input_word [LANES];
  logic [63:0]      input_data [LANES];

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     ((|last_valid) || rb_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int j = 0; j < LANES; j++) begin
      input_row[j]  <= last_row[6*j +: 6];
      input_word[j] <= last_word[6*j +: 6];
      input_data[j] <= last_data[64*j +: 64];
    end
    if (rb_valid) begin
      input_data[0] <= rb_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid    <= '0;
      input_readback <= 1'b0;
    end else begin
      input_valid    <= last_valid;
      input_readback <= rb_valid;
    end
  end

  // power of both values of every word
  logic [31:0]      power [VALUES];
  logic [LANES-1:0] power_valid;
  logic             power_readback;
  logic [5:0]       power_row  [LANES];
  logic [5:0]       power_word [LANES];
  logic [12:0]      power_index [VALUES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    word_power u_power (
      .clk       (clk),
      .data      (input_data[j]),
      .power_low (power[2*j]),
      .power_high(power[2*j+1])
    );

    always_ff @(posedge clk) begin
      power_row[j]  <= input_row[j];
      power_word[j] <= input_word[j];
    end

    // natural index: rate from the row, delay from the bin, both bit-reversed
    assign power_index[2*j]   = {reverse6(power_row[j]), 1'b0, reverse6(power_word[j])};
    assign power_index[2*j+1] = {reverse6(power_row[j]), 1'b1, reverse6(power_word[j])};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid    <= '0;
      power_readback <= 1'b0;
    end else begin
      power_valid    <= input_valid;
      power_readback <= input_readback;
    end
  end

  // keys order by power, then by the smaller natural index
  logic [KEY_BITS-1:0] key [VALUES];
  logic [31:0]         counted [VALUES];

  always_comb begin
    for (int i = 0; i < VALUES; i++) begin
      key[i]     = power_valid[i/2] ? {1'b1, power[i], ~power_index[i]} : '0;
      counted[i] = power_valid[i/2] ? power[i] : 32'd0;
    end
  end

  // first reduction, four values a group
  logic [KEY_BITS-1:0] pair_key  [2*GROUPS];
  logic [KEY_BITS-1:0] quad_key  [GROUPS];
  logic [33:0]         quad_sum  [GROUPS];
  logic [KEY_BITS-1:0] group_key [GROUPS];
  logic [33:0]         group_sum [GROUPS];
  logic                group_valid;

  always_comb begin
    for (int i = 0; i < 2 * GROUPS; i++) begin
      pair_key[i] = (key[2*i] > key[2*i+1]) ? key[2*i] : key[2*i+1];
    end
    for (int g = 0; g < GROUPS; g++) begin
      quad_key[g] = (pair_key[2*g] > pair_key[2*g+1]) ? pair_key[2*g] : pair_key[2*g+1];
      quad_sum[g] = 34'(counted[4*g]) + 34'(counted[4*g+1]) + 34'(counted[4*g+2]) + 34'(counted[4*g+3]);
    end
  end

  always_ff @(posedge clk) begin
    group_key <= quad_key;
    group_sum <= quad_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= |power_valid;
    end
  end

  // running maximum and power sum
  logic [KEY_BITS-1:0] best_key;
  logic [34:0]         total;
  logic                track_clk;
  logic [KEY_BITS-1:0] peak_key;
  logic [44:0]         power_sum;

  always_comb begin
    best_key = group_key[0];
    total    = 35'(group_sum[0]);
    for (int g = 1; g < GROUPS; g++) begin
      if (group_key[g] > best_key) begin
        best_key = group_key[g];
      end
      total = total + 35'(group_sum[g]);
    end
  end

  clock_gate u_track_gate (
    .clk        (clk),
    .enable     (search_start || group_valid),
    .test_enable(scan_en),
    .gated_clk  (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (search_start) begin
      peak_key  <= '0;
      power_sum <= '0;
    end else begin
      if (best_key > peak_key) begin
        peak_key <= best_key;
      end
      power_sum <= power_sum + 45'(total);
    end
  end

  // peak position and figures
  logic [31:0] peak_power;
  logic [5:0]  peak_rate;
  logic [6:0]  peak_delay;
  logic [31:0] mean;

  assign peak_power = peak_key[44:13];
  assign peak_rate  = ~peak_key[12:7];
  assign peak_delay = ~peak_key[6:0];
  assign mean       = power_sum[44:13];

  // sequencing
  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    COMPUTE,
    PRESENT
  } state_t;

  // start comes at least one cycle after the last pass value, which needs four more to reach the peak register
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  state_t      state;
  logic [1:0]  drain_count;
  logic        begin_compute;
  logic [4:0]  result_exponent;
  logic [7:0]  result_errors;
  logic [7:0]  sequence_number;

  assign begin_compute = (state == DRAIN) && (drain_count == DRAIN_CYCLES - 2'd1);

  // neighbour read-back: (d-1), (d+1), (f-1), (f+1)
  logic       request_active;
  logic [1:0] request_index;
  logic [3:0] request_high;
  logic [5:0] target_rate;
  logic [6:0] target_delay;

  always_comb begin
    target_rate  = peak_rate;
    target_delay = peak_delay;
    case (request_index)
      2'd0: target_delay = peak_delay - 7'd1;
      2'd1: target_delay = peak_delay + 7'd1;
      2'd2: target_rate = peak_rate - 6'd1;
      default: target_rate = peak_rate + 6'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_index  <= '0;
      rb_req         <= 1'b0;
      rb_row         <= '0;
      rb_word        <= '0;
      request_high   <= '0;
    end else begin
      rb_req <= 1'b0;
      if (begin_compute) begin
        request_active <= 1'b1;
        request_index  <= '0;
      end else if (request_active) begin
        rb_req        <= 1'b1;
        rb_row        <= reverse6(target_rate);
        rb_word       <= reverse6(target_delay[5:0]);
        request_high[request_index] <= target_delay[6];
        request_index <= request_index + 2'd1;
        if (request_index == 2'd3) begin
          request_active <= 1'b0;
        end
      end
    end
  end

  // neighbour powers, in request order
  logic        capture;
  logic [2:0]  capture_count;
  logic        capture_high;
  logic        neighbour_clk;
  logic [31:0] neighbour [4];

  assign capture      = power_readback;
  assign capture_high = request_high[capture_count[1:0]];

  clock_gate u_neighbour_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    neighbour[0] <= neighbour[1];
    neighbour[1] <= neighbour[2];
    neighbour[2] <= neighbour[3];
    neighbour[3] <= capture_high ? power[1] : power[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
    end else begin
      if (begin_compute) begin
        capture_count <= '0;
      end else if (capture) begin
        capture_count <= capture_count + 3'd1;
      end
    end
  end

  // interpolation operands, delay pair first, then rate pair
  logic               rate_pair;
  logic [31:0]        power_minus;
  logic [31:0]        power_plus;
  logic signed [32:0] numerator;
  logic [33:0]        denominator;
  logic [31:0]        magnitude;
  logic               flat;

  assign power_minus = rate_pair ? neighbour[2] : neighbour[0];
  assign power_plus  = rate_pair ? neighbour[3] : neighbour[1];
  assign numerator   = $signed({1'b0, power_plus}) - $signed({1'b0, power_minus});
  assign denominator = {peak_power, 2'b00} - {1'b0, power_minus, 1'b0} - {1'b0, power_plus, 1'b0};
  assign magnitude   = numerator[32] ? 32'(-numerator) : numerator[31:0];

  // neither neighbour exceeds the peak, so the denominator is zero only when both equal it
  assign flat = (power_minus == peak_power) && (power_plus == peak_power);

  // divider jobs: snr, delay, rate
  typedef enum logic [1:0] {
    JOB_SNR,
    JOB_DELAY,
    JOB_RATE,
    JOB_FINISHED
  } job_t;

  job_t        job;
  logic        job_waiting;
  logic        snr_saturate;
  logic        divide_start;
  logic [4:0]  divide_steps;
  logic [34:0] divide_remainder;
  logic [15:0] divide_low;
  logic [33:0] divide_divisor;
  logic        divide_done;
  logic [15:0] quotient;
  logic        neighbours_ready;

  assign snr_saturate     = (mean == 32'd0) || ({8'd0, peak_power} >= {mean, 8'd0});
  assign neighbours_ready = (capture_count == 3'd4);

  assign rate_pair = (job == JOB_RATE);

  always_comb begin
    divide_start     = 1'b0;
    divide_steps     = 5'd8;
    divide_remainder = 35'(magnitude);
    divide_low       = 16'd0;
    divide_divisor   = denominator;
    case (job)
      JOB_SNR: begin
        divide_start     = (state == COMPUTE) && !job_waiting && !snr_saturate;
        divide_steps     = 5'd16;
        divide_remainder = 35'(peak_power[31:8]);
        divide_low       = {peak_power[7:0], 8'd0};
        divide_divisor   = 34'(mean);
      end
      JOB_DELAY: begin
        divide_start = !job_waiting && neighbours_ready && !flat;
      end
      JOB_RATE: begin
        divide_start = !job_waiting && !flat;
      end
      default: begin
        divide_start = 1'b0;
      end
    endcase
  end

  serial_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (divide_start),
    .steps         (divide_steps),
    .remainder_init(divide_remainder),
    .dividend_low  (divide_low),
    .divisor       (divide_divisor),
    .done          (divide_done),
    .quotient      (quotient)
  );

  logic        sqrt_busy;
  logic [15:0] amplitude;

  integer_sqrt u_sqrt (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .start  (begin_compute),
    .value  (peak_power),
    .busy   (sqrt_busy),
    .root   (amplitude)
  );

  logic [15:0]       snr;
  logic signed [8:0] offset_delay;
  logic signed [8:0] offset_rate;
  logic signed [8:0] signed_quotient;

  assign signed_quotient = numerator[32] ? -quotient[8:0] : quotient[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job          <= JOB_SNR;
      job_waiting  <= 1'b0;
      snr          <= '0;
      offset_delay <= '0;
      offset_rate  <= '0;
    end else begin
      if (begin_compute) begin
        job         <= JOB_SNR;
        job_waiting <= 1'b0;
      end else if (divide_start) begin
        job_waiting <= 1'b1;
      end else if (job_waiting) begin
        if (divide_done) begin
          job_waiting <= 1'b0;
          case (job)
            JOB_SNR: begin
              snr <= quotient;
              job <= JOB_DELAY;
            end
            JOB_DELAY: begin
              offset_delay <= signed_quotient;
              job          <= JOB_RATE;
            end
            default: begin
              offset_rate <= signed_quotient;
              job         <= JOB_FINISHED;
            end
          endcase
        end
      end else begin
        case (job)
          JOB_SNR: begin
            if (state == COMPUTE) begin
              snr <= 16'hFFFF;
              job <= JOB_DELAY;
            end
          end
          JOB_DELAY: begin
            if (neighbours_ready) begin
              offset_delay <= '0;
              job          <= JOB_RATE;
            end
          end
          JOB_RATE: begin
            offset_rate <= '0;
            job         <= JOB_FINISHED;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      drain_count     <= '0;
      result_valid    <= 1'b0;
      result_exponent <= '0;
      result_errors   <= '0;
      sequence_number <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state           <= DRAIN;
            drain_count     <= '0;
            result_exponent <= exponent;
            result_errors   <= errors;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (begin_compute) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          if ((job == JOB_FINISHED) && !sqrt_busy) begin
            state        <= PRESENT;
            result_valid <= 1'b1;
          end
        end
        default: begin
          if (result_ready) begin
            state           <= IDLE;
            result_valid    <= 1'b0;
            sequence_number <= sequence_number + 8'd1;
          end
        end
      endcase
    end
  end

  // result words
  logic [15:0] delay_q8;
  logic [15:0] rate_q8;

  assign delay_q8 = {peak_delay[6], peak_delay, 8'd0} + 16'(offset_delay);
  assign rate_q8  = {{2{peak_rate[5]}}, peak_rate, 8'd0} + 16'(offset_rate);

  assign result[31:0]   = {8'hA5, sequence_number, result_errors, 3'd0, result_exponent};
  assign result[63:32]  = {delay_q8, rate_q8};
  assign result[95:64]  = {amplitude, snr};
  assign result[127:96] = mean;
  assign done           = result_valid && result_ready;

endmodule
