// Ingress at the west edge.
// Every input lands in the input register, and a two-entry skid buffer takes
// the beats still in flight when the registered TREADY falls. The first beat of
// a column picks its route: columns for this stage are written to their bank
// pair beat by beat, or packed into a bitmap pair for boolean slot codes, and
// all others go on towards egress. A stored column with its TLAST exactly on
// beat 63 gets its validity (and boolean values) written to the bitmap memory
// before it is reported full, and any other length is a framing error.
// A pass-through beat in the input register may go ahead of the last beat of
// a stored column in the skid buffer, so that it never waits for that beat's
// bank pair.
module vxu_ingress
  import vxu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_pin_n,
  input  logic         scan_en,

  // west stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic [7:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  // routing
  input  logic [3:0]   stage,
  input  logic         run,

  // slot and pair states
  input  logic [15:0]  target_empty,
  output logic         claim,
  output logic [3:0]   claim_object,
  output logic         column_start,
  output logic         column_abort,
  output logic [3:0]   column_object,
  output logic         column_complete,
  output logic [3:0]   completed_object,
  output logic         framing_error,

  // bank writes
  output logic         bank_request,
  output logic [1:0]   bank_pair,
  output logic [7:0]   bank_address,
  input  logic         bank_grant,
  output logic [255:0] write_data,

  // bitmap writes
  output logic         bitmap_request,
  output logic [5:0]   bitmap_word,
  output logic [255:0] bitmap_data,
  input  logic         bitmap_grant,

  // pass-through towards egress
  input  logic         pass_ready,
  output logic         pass_push,
  output logic [255:0] pass_data,
  output logic [3:0]   pass_user,
  output logic [7:0]   pass_dest,
  output logic         pass_last
);

  localparam logic [1:0] ROUTE_PASS = 2'd0;
  localparam logic [1:0] ROUTE_SLOT = 2'd1;
  localparam logic [1:0] ROUTE_PAIR = 2'd2;

  // input register
  logic input_clk;
  logic input_fresh;
  logic input_valid;
  logic [255:0] input_data;
  logic [3:0] input_user;
  logic [7:0] input_dest;
  logic input_last;
  logic input_present;

  vxu_clock_gate u_input_gate (
    .clk(clk),
    .enable(s_axis_tready),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_valid <= s_axis_tvalid;
    input_data <= s_axis_tdata;
    input_user <= s_axis_tuser;
    input_dest <= s_axis_tdest;
    input_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_fresh <= 1'b0;
    end else begin
      input_fresh <= s_axis_tready;
    end
  end

  assign input_present = input_fresh && input_valid;

  // skid buffer
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write;
  logic [1:0] skid_clk;
  logic [1:0] skid_load;
  logic [1:0][255:0] skid_data;
  logic [1:0][3:0] skid_user;
  logic [1:0][7:0] skid_dest;
  logic [1:0] skid_last;

  logic consume;
  logic bypass;
  logic skid_push;
  logic skid_pop;
  logic from_skid;
  logic [1:0] skid_count_next;

  assign from_skid = skid_count != 2'd0;
  assign skid_push = input_present && !(consume && !from_skid) && !bypass;
  assign skid_pop = consume && from_skid;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  for (genvar entry = 0; entry < 2; entry++) begin : skid_entries
    assign skid_load[entry] = skid_push && skid_write == 1'(entry);

    vxu_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_load[entry]),
      .test_enable(scan_en),
      .gated_clk(skid_clk[entry])
    );

    logic [255:0] data;
    logic [3:0] user;
    logic [7:0] dest;
    logic last;

    always_ff @(posedge skid_clk[entry]) begin
      data <= input_data;
      user <= input_user;
      dest <= input_dest;
      last <= input_last;
    end

    assign skid_data[entry] = data;
    assign skid_user[entry] = user;
    assign skid_dest[entry] = dest;
    assign skid_last[entry] = last;
  end

  // TREADY stays high while the buffer can still take two more beats.
  // The reset pin clears it at the edge that first samples it low, one edge
  // ahead of the registered core reset, so no beat is taken into a reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      s_axis_tready <= reset_pin_n && (({1'b0, skid_count_next} + {2'b00, s_axis_tready}) <= 3'd1);
    end
  end

  // head beat
  logic head_present;
  logic [255:0] head_data;
  logic [3:0] head_user;
  logic [7:0] head_dest;
  logic head_last;

  assign head_present = from_skid || input_present;
  assign head_data = from_skid ? skid_data[skid_read] : input_data;
  assign head_user = from_skid ? skid_user[skid_read] : input_user;
  assign head_dest = from_skid ? skid_dest[skid_read] : input_dest;
  assign head_last = from_skid ? skid_last[skid_read] : input_last;

  // column state
  logic in_column;
  logic pass_open;
  logic [1:0] column_route;
  logic [3:0] column_target;
  logic [6:0] column_beat;
  logic [1:0] bitmap_writes_left;

  logic first;
  logic [1:0] route;
  logic [3:0] target;
  logic [6:0] beat;
  logic target_ready;
  logic in_range;
  logic stored;

  assign first = !in_column;
  assign target = first ? head_dest[3:0] : column_target;
  assign beat = first ? 7'd0 : column_beat;
  assign in_range = !beat[6];
  assign target_ready = target_empty[target] && bitmap_writes_left == 2'd0;

  always_comb begin
    if (!first) begin
      route = column_route;
    end else if (head_dest[7:4] == stage && run) begin
      route = (head_dest[3:2] == 2'b11) ? ROUTE_PAIR : ROUTE_SLOT;
    end else begin
      route = ROUTE_PASS;
    end
  end

  assign stored = route != ROUTE_PASS;

  // pass-through beat ahead of a stored column's last beat
  // The skid buffer then holds that one beat, and the input register the next
  // one. A column behind a stored column that waits for its target stays
  // behind it. pass_open marks a pass-through column begun this way whose
  // last beat has not gone yet.
  logic input_passes;

  assign input_passes = pass_open || !(input_dest[7:4] == stage && run);
  assign bypass = input_present && skid_count == 2'd1 && stored && head_last &&
                  (!first || target_ready) && input_passes && pass_ready;

  always_comb begin
    bank_request = 1'b0;
    consume = 1'b0;
    case (route)
      ROUTE_PASS: begin
        consume = head_present && pass_ready;
      end
      ROUTE_SLOT: begin
        if (!in_range) begin
          consume = head_present;
        end else begin
          bank_request = head_present && (!first || target_ready);
          consume = bank_grant;
        end
      end
      default: begin
        consume = head_present && (!first || target_ready);
      end
    endcase
  end

  assign bank_pair = target[3:2];
  assign bank_address = {target[1:0], beat[5:0]};
  assign write_data = head_data;

  assign pass_push = (route == ROUTE_PASS && consume) || bypass;
  assign pass_data = bypass ? input_data : head_data;
  assign pass_user = bypass ? input_user : head_user;
  assign pass_dest = bypass ? input_dest : head_dest;
  assign pass_last = bypass ? input_last : head_last;

  assign claim = head_present && first && stored && target_empty[target];
  assign claim_object = target;

  // column events
  logic stored_beat;
  logic column_correct;

  assign stored_beat = consume && stored;
  assign column_correct = head_last && beat == 7'd63;
  assign column_start = stored_beat && first && !head_last;
  assign column_abort = stored_beat && !first && head_last && !column_correct;
  assign column_object = target;

  // Once the stored beat has gone, the column state follows the pass-through
  // column that went ahead of it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_column <= 1'b0;
      pass_open <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= stored_beat && head_last && !column_correct;
      if (consume) begin
        if (bypass) begin
          in_column <= !input_last;
        end else begin
          in_column <= pass_open || !head_last;
        end
        pass_open <= 1'b0;
      end else if (bypass) begin
        pass_open <= !input_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      if (bypass || pass_open) begin
        column_route <= ROUTE_PASS;
      end else if (first) begin
        column_route <= route;
        column_target <= target;
      end
      column_beat <= in_range ? beat + 7'd1 : beat;
    end
  end

  // validity and boolean values
  logic accumulate_clk;
  logic accumulate;
  logic [255:0] validity_word;
  logic [255:0] value_word;

  assign accumulate = stored_beat && in_range;

  vxu_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    validity_word <= {head_user, validity_word[255:4]};
    value_word <= {head_data[192] & head_user[3], head_data[128] & head_user[2],
                   head_data[64] & head_user[1], head_data[0] & head_user[0], value_word[255:4]};
  end

  // bitmap words after TLAST
  logic [3:0] written_target;
  logic written_pair;

  assign written_pair = written_target[3:2] == 2'b11;
  assign bitmap_request = bitmap_writes_left != 2'd0;
  assign bitmap_data = (bitmap_writes_left == 2'd2) ? value_word : validity_word;

  always_comb begin
    if (!written_pair) begin
      bitmap_word = {2'b00, written_target};
    end else if (bitmap_writes_left == 2'd2) begin
      bitmap_word = 6'd12 + {2'b00, written_target[1:0], 1'b0};
    end else begin
      bitmap_word = 6'd13 + {2'b00, written_target[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bitmap_writes_left <= '0;
      column_complete <= 1'b0;
    end else begin
      column_complete <= bitmap_grant && bitmap_writes_left == 2'd1;
      if (stored_beat && column_correct) begin
        bitmap_writes_left <= (route == ROUTE_PAIR) ? 2'd2 : 2'd1;
      end else if (bitmap_grant) begin
        bitmap_writes_left <= bitmap_writes_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stored_beat && column_correct) begin
      written_target <= target;
    end
  end

  assign completed_object = written_target;

  // skid buffer never overflows
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(skid_count == 2'd2 && skid_push && !skid_pop));
    end
  end

endmodule
