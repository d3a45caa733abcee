// Ring stage with its frame parser
//
// Every word is registered at ring_in and again at ring_out, two ring cycles
// a stage, with the hop count of a header lowered by one. A stage follows only
// the frames that it saw from their first word. The target, where hop is 0,
// writes resp into the header, puts a READ answer into the last word, and hands
// PROG and CONFIG words to vxu_cdc once the idle word behind the frame shows
// that its length is right.

module vxu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        clk,
  input  logic        core_reset_n,
  output logic        prog_write,
  output logic [6:0]  prog_address,
  output logic [63:0] prog_data,
  output logic [3:0]  stage,
  output logic        run,
  output logic        clear_errors,
  output logic        readback_request,
  output logic [6:0]  readback_address,
  input  logic        status_running,
  input  logic        status_overflow,
  input  logic        status_framing,
  input  logic        status_illegal,
  input  logic [6:0]  status_pc,
  input  logic [15:0] segments,
  input  logic [7:0]  step_cycles,
  input  logic [3:0]  write_delay,
  input  logic [63:0] readback_data
);

  localparam logic [2:0] COMMAND_PROG   = 3'd0;
  localparam logic [2:0] COMMAND_CONFIG = 3'd1;
  localparam logic [2:0] COMMAND_READ   = 3'd2;
  localparam logic [2:0] COMMAND_CLEAR  = 3'd3;

  localparam logic [1:0] RESP_NONE      = 2'd0;
  localparam logic [1:0] RESP_ACCEPTED  = 2'd1;
  localparam logic [1:0] RESP_NOT_READY = 2'd2;
  localparam logic [1:0] RESP_BUSY      = 2'd3;

  // Reset and input registers
  logic        ring_reset_n;
  logic        word_valid;
  logic [15:0] word_data;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    word_valid <= ring_in_valid;
    word_data <= ring_in_data;
  end

  // The word registered at the edge that ends the reset is not counted, so the
  // parser waits one more edge before it looks for an idle word.
  logic reset_done;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // Frame tracking
  logic       synced;
  logic [2:0] word_count;
  logic       header;
  logic       payload;
  logic       frame_end;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      synced <= 1'b0;
    end else if (reset_done && !word_valid) begin
      synced <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      word_count <= 3'd0;
    end else if (synced && !word_valid) begin
      word_count <= 3'd0;
    end else if (synced && word_count != 3'd7) begin
      word_count <= word_count + 3'd1;
    end
  end

  assign header = synced && word_valid && word_count == 3'd0;
  assign payload = synced && word_valid && word_count != 3'd0;
  assign frame_end = synced && !word_valid && word_count != 3'd0;

  // Header decode
  logic [4:0] hop;
  logic [2:0] command;
  logic       target;
  logic       write_command;
  logic       core_ready;
  logic       write_busy;
  logic [1:0] response;

  assign hop = word_data[15:11];
  assign command = word_data[10:8];
  assign target = hop == 5'd0;
  assign write_command = command == COMMAND_PROG || command == COMMAND_CONFIG;

  always_comb begin
    case (command)
      COMMAND_PROG,
      COMMAND_CONFIG: begin
        if (!core_ready) begin
          response = RESP_NOT_READY;
        end else if (write_busy) begin
          response = RESP_BUSY;
        end else begin
          response = RESP_ACCEPTED;
        end
      end
      COMMAND_READ: response = core_ready ? RESP_ACCEPTED : RESP_NOT_READY;
      COMMAND_CLEAR: response = RESP_ACCEPTED;
      default: response = RESP_NONE;
    endcase
  end

  // Frame state
  logic [2:0] frame_command;
  logic       frame_target;
  logic [1:0] frame_response;
  logic [2:0] frame_register;
  logic [2:0] frame_length;
  logic       frame_complete;
  logic       write_frame;

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_command <= command;
      frame_target <= target;
      frame_response <= response;
    end
    if (payload && word_count == 3'd1) begin
      frame_register <= word_data[2:0];
    end
  end

  always_comb begin
    case (frame_command)
      COMMAND_PROG: frame_length = 3'd6;
      COMMAND_CONFIG: frame_length = 3'd3;
      COMMAND_READ: frame_length = 3'd3;
      COMMAND_CLEAR: frame_length = 3'd1;
      default: frame_length = 3'd0;
    endcase
  end

  assign frame_complete = word_count == frame_length;
  assign write_frame = frame_target && frame_response == RESP_ACCEPTED && (frame_command == COMMAND_PROG || frame_command == COMMAND_CONFIG);

  // Sticky ring bits
  logic ring_framing;
  logic overrun;
  logic clear_command;

  assign clear_command = frame_end && frame_target && frame_complete && frame_command == COMMAND_CLEAR;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_framing <= 1'b0;
      overrun <= 1'b0;
    end else if (clear_command) begin
      ring_framing <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (frame_end && frame_target && !frame_complete) begin
        ring_framing <= 1'b1;
      end
      if (header && target && write_command && response == RESP_BUSY) begin
        overrun <= 1'b1;
      end
    end
  end

  // Crossing
  logic        load_address;
  logic [3:0]  load_data;
  logic        write_start;
  logic [14:0] copy_status;
  logic [15:0] copy_segments;
  logic [11:0] copy_cycles;
  logic [63:0] copy_program;

  assign load_address = payload && write_frame && word_count == 3'd1;
  assign write_start = frame_end && write_frame && frame_complete;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      load_data[part] = payload && write_frame && word_count == 3'(part + 2);
    end
  end

  vxu_cdc u_cdc (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .load_address     (load_address),
    .load_program     (frame_command == COMMAND_PROG),
    .load_data        (load_data),
    .load_word        (word_data),
    .write_start      (write_start),
    .write_busy       (write_busy),
    .core_ready       (core_ready),
    .copy_status      (copy_status),
    .copy_segments    (copy_segments),
    .copy_cycles      (copy_cycles),
    .copy_program     (copy_program),
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .prog_write       (prog_write),
    .prog_address     (prog_address),
    .prog_data        (prog_data),
    .stage            (stage),
    .run              (run),
    .clear_errors     (clear_errors),
    .readback_request (readback_request),
    .readback_address (readback_address),
    .status_running   (status_running),
    .status_overflow  (status_overflow),
    .status_framing   (status_framing),
    .status_illegal   (status_illegal),
    .status_pc        (status_pc),
    .segments         (segments),
    .step_cycles      (step_cycles),
    .write_delay      (write_delay),
    .readback_data    (readback_data)
  );

  // READ answer
  logic        read_answer;
  logic [15:0] read_value;

  assign read_answer = payload && frame_target && frame_command == COMMAND_READ && word_count == 3'd2;

  always_comb begin
    case (frame_register)
      3'd0: read_value = {13'd0, overrun, ring_framing, core_ready};
      3'd1: read_value = {1'b0, copy_status};
      3'd2: read_value = copy_segments;
      3'd3: read_value = {4'd0, copy_cycles};
      3'd4: read_value = copy_program[15:0];
      3'd5: read_value = copy_program[31:16];
      3'd6: read_value = copy_program[47:32];
      default: read_value = copy_program[63:48];
    endcase
    if (frame_register != 3'd0 && frame_response != RESP_ACCEPTED) begin
      read_value = 16'd0;
    end
  end

  // Output registers
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= synced && word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      ring_out_data <= {hop - 5'd1, word_data[10:2], target ? response : word_data[1:0]};
    end else if (read_answer) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= word_data;
    end
  end

endmodule
