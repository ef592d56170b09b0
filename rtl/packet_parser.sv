module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,
  input  logic [1:0]  half_full,
  input  logic [6:0]  period_count,
  output logic        beat_accept,
  output logic [9:0]  stage_enable,
  output logic        pending_load,
  output logic        active_load,
  output logic        snapshot_load,
  output logic        point_valid,
  output logic        point_first,
  output logic        point_last,
  output logic        point_complete,
  output logic [3:0]  point_channel,
  output logic [5:0]  point_period,
  output logic        point_half,
  output logic        ds_half,
  output logic [7:0]  ds_errors
);

  localparam logic [3:0] TYPE_DATA = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam logic [7:0] DATA_LAST_BEAT = 8'd255;
  localparam logic [7:0] CONFIG_LAST_BEAT = 8'd10;

  typedef enum logic [1:0] {
    WAIT_HEADER = 2'd0,
    DATA_BODY = 2'd1,
    CONFIG_BODY = 2'd2,
    DISCARD = 2'd3
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] body_count;
  logic [7:0] body_count_next;
  logic [5:0] expected;
  logic [5:0] expected_next;
  logic [5:0] packet_period;
  logic [5:0] packet_period_next;
  logic [7:0] errors;
  logic [1:0] error_increment;
  logic       cut_error;
  logic       restart_error;
  logic       packet_error;
  logic       fill_half;
  logic       ready;
  logic       complete;

  // beat fields
  logic [3:0] packet_type;
  logic [5:0] header_period;
  logic [6:0] config_period_count;
  logic       config_period_valid;
  logic       final_period;

  assign packet_type = in_data[63:60];
  assign header_period = in_data[5:0];
  assign config_period_count = in_data[22:16];
  assign config_period_valid = (config_period_count != 7'd0) && (config_period_count <= 7'd64);
  assign final_period = ({1'b0, expected} + 7'd1) == period_count;

  // in_ready stays low in reset and while the half to be filled is still full
  assign in_ready = ready && !half_full[fill_half];
  assign beat_accept = in_valid && in_ready;

  // a beat with in_first is a header wherever it falls, and a body it cuts short
  // has already abandoned its dataset, so the header sees expected period 0
  logic       body_cut;
  logic [5:0] header_expected;

  assign body_cut = in_first && ((state == DATA_BODY) || (state == CONFIG_BODY));
  assign header_expected = (state == DATA_BODY) ? 6'd0 : expected;

  // packet state
  always_comb begin
    state_next         = state;
    body_count_next    = body_count;
    expected_next      = expected;
    packet_period_next = packet_period;
    cut_error          = 1'b0;
    restart_error      = 1'b0;
    packet_error       = 1'b0;
    complete           = 1'b0;
    active_load        = 1'b0;
    pending_load       = 1'b0;

    if (beat_accept && in_first) begin
      state_next      = WAIT_HEADER;
      body_count_next = '0;
      cut_error       = body_cut;
      if (state == DATA_BODY) begin
        expected_next = '0;
      end

      if (packet_type == TYPE_DATA) begin
        if (header_period == 6'd0) begin
          // period 0 always opens a dataset and drops a partial one
          active_load        = 1'b1;
          expected_next      = '0;
          packet_period_next = '0;
          restart_error      = (header_expected != 6'd0);
          if (in_last) begin
            packet_error = 1'b1;
          end else begin
            state_next = DATA_BODY;
          end
        end else if (header_period == header_expected) begin
          packet_period_next = header_period;
          if (in_last) begin
            packet_error  = 1'b1;
            expected_next = '0;
          end else begin
            state_next = DATA_BODY;
          end
        end else begin
          packet_error  = 1'b1;
          expected_next = '0;
          if (!in_last) begin
            state_next = DISCARD;
          end
        end
      end else if (packet_type == TYPE_CONFIG) begin
        if (in_last) begin
          packet_error = 1'b1;
        end else begin
          state_next = CONFIG_BODY;
        end
      end else begin
        packet_error = 1'b1;
        if (!in_last) begin
          state_next = DISCARD;
        end
      end
    end else if (beat_accept) begin
      case (state)
        // a header is due, so the beat counts like an unknown packet and the dataset stays open
        WAIT_HEADER: begin
          packet_error = 1'b1;
          if (!in_last) begin
            state_next = DISCARD;
          end
        end

        DATA_BODY: begin
          body_count_next = body_count + 8'd1;
          if (in_last) begin
            state_next = WAIT_HEADER;
            if (body_count != DATA_LAST_BEAT) begin
              packet_error  = 1'b1;
              expected_next = '0;
            end else if (final_period) begin
              complete      = 1'b1;
              expected_next = '0;
            end else begin
              expected_next = expected + 6'd1;
            end
          end else if (body_count == DATA_LAST_BEAT) begin
            packet_error  = 1'b1;
            expected_next = '0;
            state_next    = DISCARD;
          end
        end

        CONFIG_BODY: begin
          body_count_next = body_count + 8'd1;
          if (in_last) begin
            state_next = WAIT_HEADER;
            if ((body_count == CONFIG_LAST_BEAT) && config_period_valid) begin
              pending_load = 1'b1;
            end else begin
              packet_error = 1'b1;
            end
          end else if (body_count == CONFIG_LAST_BEAT) begin
            packet_error = 1'b1;
            state_next   = DISCARD;
          end
        end

        default: begin
          if (in_last) begin
            state_next = WAIT_HEADER;
          end
        end
      endcase
    end
  end

  assign error_increment = {1'b0, cut_error} + {1'b0, restart_error} + {1'b0, packet_error};

  // error count, saturating, restarted by every completed dataset. the increment
  // of a beat is registered and added a cycle later, to keep the adder off the
  // input paths. a completing beat never counts an error, so nothing is lost.
  logic [1:0] increment_held;
  logic       complete_held;
  logic [8:0] error_sum;
  logic [7:0] errors_next;

  assign error_sum = {1'b0, errors} + {7'd0, increment_held};

  always_comb begin
    if (complete_held) begin
      errors_next = '0;
    end else if (error_sum[8]) begin
      errors_next = 8'd255;
    end else begin
      errors_next = error_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    // reset can fall in mid-packet while the source holds its next beat, so the
    // ingress starts by discarding up to the next in_last or in_first
    if (!rst_n) begin
      state          <= DISCARD;
      body_count     <= '0;
      expected       <= '0;
      packet_period  <= '0;
      increment_held <= '0;
      complete_held  <= 1'b0;
      errors         <= '0;
      fill_half      <= 1'b0;
      ready          <= 1'b0;
      ds_half        <= 1'b0;
      ds_errors      <= '0;
    end else begin
      state          <= state_next;
      body_count     <= body_count_next;
      expected       <= expected_next;
      packet_period  <= packet_period_next;
      increment_held <= error_increment;
      complete_held  <= complete;
      errors         <= errors_next;
      ready          <= 1'b1;
      if (complete) begin
        fill_half <= !fill_half;
        ds_half   <= fill_half;
      end
      if (complete_held) begin
        ds_errors <= errors;
      end
    end
  end

  // strobes and tags for the datapath
  for (genvar beat = 0; beat < 10; beat++) begin : g_stage_enable
    assign stage_enable[beat] = beat_accept && !in_first && (state == CONFIG_BODY) && (body_count == 8'(beat));
  end

  assign snapshot_load = complete;
  assign point_valid = beat_accept && !in_first && (state == DATA_BODY);
  assign point_first = (body_count[3:0] == 4'd0);
  assign point_last = (body_count[3:0] == 4'd15);
  assign point_complete = complete;
  assign point_channel = body_count[7:4];
  assign point_period = packet_period;
  assign point_half = fill_half;

endmodule
