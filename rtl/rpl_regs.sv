// Register file, APB and core sides

module rpl_regs (
  input  logic         apb_clk,
  input  logic         apb_rst_sync_n,
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         cfg_valid,
  output logic         cfg_open,
  output logic         cfg_epoch,
  output logic [55:0]  cfg_offset,
  output logic [55:0]  cfg_span,
  output logic [111:0] cfg_slice,
  output logic [55:0]  cfg_previous_offset,
  output logic [55:0]  cfg_previous_span,
  output logic [111:0] cfg_previous_slice,
  input  logic         cfg_previous_used,
  input  logic         cfg_current_used,

  input  logic         ev_packet,
  input  logic         ev_beat,
  input  logic         ev_copy,
  input  logic [2:0]   ev_port,
  input  logic         ev_empty,
  input  logic [8:0]   free_cells
);

  // Crossing levels
  logic        apb_active;
  logic        config_request;
  logic        config_ack;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [3:0]  snapshot_index;
  logic [31:0] snapshot_data;
  logic        core_armed;
  logic        core_config_valid;
  logic        core_config_loaded;

  // Configuration registers
  logic [7:0][6:0]  profile_offset;
  logic [7:0][6:0]  profile_span;
  logic [7:0][13:0] slice_length;

  // Copy that a transfer carries
  logic [7:0][6:0]  transfer_offset;
  logic [7:0][6:0]  transfer_span;
  logic [7:0][13:0] transfer_slice;

  // APB side

  // Synchronize the core levels
  logic config_ack_apb;
  logic snapshot_ack_apb;
  logic core_armed_apb;
  logic core_config_valid_apb;
  logic core_in_reset;

  rpl_sync #(
    .WIDTH (4)
  ) u_apb_sync (
    .clk (apb_clk),
    .d   ({config_ack, snapshot_ack, core_armed, core_config_valid}),
    .q   ({config_ack_apb, snapshot_ack_apb, core_armed_apb, core_config_valid_apb})
  );

  assign core_in_reset = !core_armed_apb;

  // Decode the address
  logic [2:0] register_index;
  logic       select_profile;
  logic       select_slice;
  logic       select_status;
  logic       select_counter;
  logic       span_too_large;

  assign register_index = apb_paddr[4:2];
  assign select_profile = apb_paddr[11:5] == 7'h00;
  assign select_slice = apb_paddr[11:5] == 7'h01;
  assign select_status = apb_paddr[11:2] == 10'h010;
  assign select_counter = apb_paddr[11:2] >= 10'h040 && apb_paddr[11:2] <= 10'h044
                       || apb_paddr[11:5] == 7'h09;
  assign span_too_large = apb_pwdata[14:8] > 7'd64;

  // Evaluate an access in its setup phase and in every access cycle that waits
  // The response is registered, so an access without wait states is decided in
  // its setup phase and completes in its first access cycle.
  logic        access;
  logic        config_busy;
  logic        config_dirty;
  logic        send_reset;
  logic        pready_q;
  logic        write_config;
  logic        read_counter;
  logic        counter_done;
  logic        counter_error;
  logic [31:0] read_value;

  assign access = apb_psel && (!apb_penable || !pready_q);
  assign config_busy = config_dirty || send_reset || config_request || !core_config_valid_apb;
  assign write_config = access && apb_pwrite && (select_profile || select_slice);

  assign read_counter = access && !apb_pwrite && select_counter;
  assign counter_error = read_counter && core_in_reset;
  assign counter_done = read_counter && !core_in_reset && snapshot_request && snapshot_ack_apb;

  always_comb begin
    read_value = 32'd0;
    if (select_profile) begin
      read_value = {17'd0, profile_span[register_index], 1'b0, profile_offset[register_index]};
    end else if (select_slice) begin
      read_value = {18'd0, slice_length[register_index]};
    end else if (select_status) begin
      read_value = {30'd0, config_busy, core_in_reset};
    end
  end

  // Complete the access
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      if (access) begin
        if (apb_pwrite) begin
          if (select_profile || select_slice) begin
            pready_q <= 1'b1;
            apb_pslverr <= select_profile && span_too_large;
          end else begin
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end else if (select_counter) begin
          pready_q <= counter_error || counter_done;
          apb_pslverr <= counter_error;
          apb_prdata <= counter_done ? snapshot_data : 32'd0;
        end else begin
          pready_q <= 1'b1;
          apb_pslverr <= !(select_profile || select_slice || select_status);
          apb_prdata <= read_value;
        end
      end
    end
  end

  assign apb_pready = pready_q && apb_rst_sync_n;

  // Write the configuration registers
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      profile_offset <= '0;
      profile_span <= '0;
      slice_length <= '0;
    end else if (write_config) begin
      if (select_profile && !span_too_large) begin
        profile_offset[register_index] <= apb_pwdata[6:0];
        profile_span[register_index] <= apb_pwdata[14:8];
      end
      if (select_slice) begin
        slice_length[register_index] <= apb_pwdata[13:0];
      end
    end
  end

  // Send the configuration by four-phase handshake
  // A transfer carries a copy of the registers, taken when its request rises,
  // so writes never wait for the core. After an APB reset the copy holds the
  // reset values, and those are sent first, because packets that end before
  // they land must use them rather than any later write.
  logic request_start;
  logic transfer_load;
  logic transfer_gclk;

  assign request_start = !core_in_reset && !config_request && !config_ack_apb
                      && (send_reset || config_dirty || !core_config_valid_apb);
  assign transfer_load = !apb_rst_sync_n || (request_start && !send_reset);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      apb_active <= 1'b0;
      config_request <= 1'b0;
      config_dirty <= 1'b0;
      send_reset <= 1'b1;
    end else begin
      apb_active <= 1'b1;
      if (core_in_reset) begin
        config_request <= 1'b0;
        config_dirty <= 1'b1;
        send_reset <= 1'b0;
      end else begin
        if (request_start) begin
          config_request <= 1'b1;
          send_reset <= 1'b0;
        end else if (config_request && config_ack_apb) begin
          config_request <= 1'b0;
        end
        config_dirty <= write_config || (config_dirty && !transfer_load);
      end
    end
  end

  // Load the transfer copy
  rpl_clock_gate u_transfer_gate (
    .clk     (apb_clk),
    .en      (transfer_load),
    .scan_en (scan_en),
    .gclk    (transfer_gclk)
  );

  always_ff @(posedge transfer_gclk) begin
    if (!apb_rst_sync_n) begin
      transfer_offset <= '0;
      transfer_span <= '0;
      transfer_slice <= '0;
    end else begin
      transfer_offset <= profile_offset;
      transfer_span <= profile_span;
      transfer_slice <= slice_length;
    end
  end

  // Request a counter snapshot
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      snapshot_request <= 1'b0;
      snapshot_index <= 4'd0;
    end else if (core_in_reset || counter_done) begin
      snapshot_request <= 1'b0;
    end else if (read_counter && !snapshot_request && !snapshot_ack_apb) begin
      snapshot_request <= 1'b1;
      snapshot_index <= apb_paddr[5:2];
    end
  end

  // Core side

  // Synchronize the APB levels
  logic config_request_core;
  logic snapshot_request_core;
  logic apb_active_core;

  rpl_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (core_clk),
    .d   ({config_request, snapshot_request, apb_active}),
    .q   ({config_request_core, snapshot_request_core, apb_active_core})
  );

  // Answer only requests raised after the core reset
  // A request still high from before the reset may have data that changes at
  // any time, so the core waits until it has seen both requests low.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_armed <= 1'b0;
    end else if (!config_request_core && !snapshot_request_core) begin
      core_armed <= 1'b1;
    end
  end

  // Take the configuration
  // Packets that ended under both held sets still wait for descriptors, so a
  // new set waits in its transfer. Otherwise the current set moves to the
  // previous one when ended packets use it, and is overwritten when none do.
  logic config_take;
  logic config_shift;
  logic config_blocked;
  logic shadow_gclk;
  logic previous_gclk;

  assign config_blocked = cfg_previous_used && cfg_current_used;
  assign config_take = core_armed && apb_active_core && config_request_core && !config_ack && !config_blocked;
  assign config_shift = config_take && cfg_current_used;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      config_ack <= 1'b0;
      core_config_valid <= 1'b0;
      core_config_loaded <= 1'b0;
      cfg_epoch <= 1'b0;
    end else begin
      if (config_shift) begin
        cfg_epoch <= !cfg_epoch;
      end
      if (config_take) begin
        config_ack <= 1'b1;
        core_config_loaded <= 1'b1;
      end else if (!config_request_core) begin
        config_ack <= 1'b0;
      end
      if (!apb_active_core) begin
        core_config_valid <= 1'b0;
      end else if (config_take) begin
        core_config_valid <= 1'b1;
      end
    end
  end

  // Open the ports once a set has landed, and close them in an APB reset
  // After an APB reset the ports open before the reset values land. Packets
  // that end in between wait in the ingress for them.
  assign cfg_valid = core_config_valid;
  assign cfg_open = core_config_loaded && apb_active_core;

  rpl_clock_gate u_shadow_gate (
    .clk     (core_clk),
    .en      (config_take),
    .scan_en (scan_en),
    .gclk    (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk) begin
    cfg_offset <= transfer_offset;
    cfg_span <= transfer_span;
    cfg_slice <= transfer_slice;
  end

  // Keep the set before for packets that ended under it
  rpl_clock_gate u_previous_gate (
    .clk     (core_clk),
    .en      (config_shift),
    .scan_en (scan_en),
    .gclk    (previous_gclk)
  );

  always_ff @(posedge previous_gclk) begin
    cfg_previous_offset <= cfg_offset;
    cfg_previous_span <= cfg_span;
    cfg_previous_slice <= cfg_slice;
  end

  // Register the counter events
  logic       packet_event;
  logic       beat_event;
  logic       copy_event;
  logic [2:0] copy_port;
  logic       empty_event;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      packet_event <= 1'b0;
      beat_event <= 1'b0;
      copy_event <= 1'b0;
      empty_event <= 1'b0;
    end else begin
      packet_event <= ev_packet;
      beat_event <= ev_beat;
      copy_event <= ev_copy;
      empty_event <= ev_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    copy_port <= ev_port;
  end

  // Count events
  logic [31:0]      packets;
  logic [31:0]      copies;
  logic [31:0]      beats;
  logic [31:0]      empties;
  logic [31:0]      port_copies [8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      packets <= 32'd0;
      copies <= 32'd0;
      beats <= 32'd0;
      empties <= 32'd0;
      for (int p = 0; p < 8; p++) begin
        port_copies[p] <= 32'd0;
      end
    end else begin
      packets <= packets + 32'(packet_event);
      copies <= copies + 32'(copy_event);
      beats <= beats + 32'(beat_event);
      empties <= empties + 32'(empty_event);
      for (int p = 0; p < 8; p++) begin
        if (copy_event && copy_port == 3'(p)) begin
          port_copies[p] <= port_copies[p] + 32'd1;
        end
      end
    end
  end

  // Take a snapshot for the APB side
  logic        snapshot_take;
  logic        snapshot_gclk;
  logic [31:0] snapshot_value;

  assign snapshot_take = core_armed && snapshot_request_core && !snapshot_ack;

  always_comb begin
    case (snapshot_index)
      4'd0:    snapshot_value = packets;
      4'd1:    snapshot_value = copies;
      4'd2:    snapshot_value = beats;
      4'd3:    snapshot_value = empties;
      4'd4:    snapshot_value = {23'd0, free_cells};
      4'd8:    snapshot_value = port_copies[0];
      4'd9:    snapshot_value = port_copies[1];
      4'd10:   snapshot_value = port_copies[2];
      4'd11:   snapshot_value = port_copies[3];
      4'd12:   snapshot_value = port_copies[4];
      4'd13:   snapshot_value = port_copies[5];
      4'd14:   snapshot_value = port_copies[6];
      4'd15:   snapshot_value = port_copies[7];
      default: snapshot_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_core) begin
      snapshot_ack <= 1'b0;
    end
  end

  rpl_clock_gate u_snapshot_gate (
    .clk     (core_clk),
    .en      (snapshot_take),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot_data <= snapshot_value;
  end

endmodule
