// AXI4-Lite slave on aclk
// Address and data are taken into holding registers, and one access at a time goes to the register file on the core
// clock with a four-phase request and acknowledge, which needs no synchronizer because the clocks are synchronous.
// Accesses take effect in the order of acceptance, a write completed on the edge that takes a read going first.
// While the core is in reset no channel is ready, and an access in progress completes with SLVERR. The core counts
// as in reset from the first edge at which rst_n is low until core_up rises, which follows the end of the core's
// reset chain, so no access reaches the register file before it has left reset.
module evc_inter_axi (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        core_reset_n,
  input  logic        core_up,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_ok;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic        aw_cut_q;
  logic        w_cut_q;
  logic        ar_cut_q;
  logic [9:0]  aw_address_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic [9:0]  ar_address_q;
  logic        request_q;
  logic        request_write_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        r_valid_q;
  logic [1:0]  r_resp_q;
  logic [31:0] r_data_q;

  assign core_ok = core_reset_n && core_up;

  // channel handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = axi_awvalid && aw_ready_q;
  assign w_take  = axi_wvalid && w_ready_q;
  assign ar_take = axi_arvalid && ar_ready_q;

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_address_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q   <= axi_wdata;
      w_strobe_q <= axi_wstrb;
    end
    if (ar_take) begin
      ar_address_q <= axi_araddr[11:2];
    end
  end

  // access sequencing in the order of acceptance
  logic write_held;
  logic write_cut;
  logic read_cut;
  logic read_first_q;
  logic start_write;
  logic start_read;
  logic finish;
  logic abort;
  logic drop_write;
  logic drop_read;
  logic write_done;
  logic read_done;
  logic write_complete_next;

  assign write_held  = aw_held_q && w_held_q;
  assign write_cut   = aw_cut_q || w_cut_q;
  assign read_cut    = ar_cut_q;
  assign start_write = !request_q && !acknowledge && core_ok && write_held && !b_valid_q && !write_cut
                       && !(ar_held_q && read_first_q);
  assign start_read  = !request_q && !acknowledge && core_ok && ar_held_q && !r_valid_q && !read_cut
                       && (!write_held || read_first_q);
  assign finish      = request_q && acknowledge && core_ok;
  assign abort       = request_q && !core_ok;
  assign drop_write  = !request_q && write_held && !b_valid_q && (write_cut || !core_ok);
  assign drop_read   = !request_q && ar_held_q && !r_valid_q && (read_cut || !core_ok);
  assign write_done  = ((finish || abort) && request_write_q) || drop_write;
  assign read_done   = ((finish || abort) && !request_write_q) || drop_read;

  assign write_complete_next = ((aw_held_q && !write_done) || aw_take) && ((w_held_q && !write_done) || w_take);

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_first_q <= 1'b0;
    end else if (ar_take) begin
      read_first_q <= !write_complete_next;
    end else if (read_done) begin
      read_first_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      request_q       <= 1'b0;
      request_write_q <= 1'b0;
    end else if (start_write) begin
      request_q       <= 1'b1;
      request_write_q <= 1'b1;
    end else if (start_read) begin
      request_q       <= 1'b1;
      request_write_q <= 1'b0;
    end else if (finish || abort) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (start_write) begin
      request_address <= aw_address_q;
      request_data    <= w_data_q;
      request_strobe  <= w_strobe_q;
    end else if (start_read) begin
      request_address <= ar_address_q;
      request_data    <= '0;
      request_strobe  <= '0;
    end
  end

  // holding registers
  // Anything held while the core is in reset is marked cut, and its access is answered with SLVERR.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      ar_held_q <= 1'b0;
      aw_cut_q  <= 1'b0;
      w_cut_q   <= 1'b0;
      ar_cut_q  <= 1'b0;
    end else begin
      aw_held_q <= (aw_held_q && !write_done) || aw_take;
      w_held_q  <= (w_held_q && !write_done) || w_take;
      ar_held_q <= (ar_held_q && !read_done) || ar_take;
      aw_cut_q  <= !write_done && (aw_held_q || aw_take) && (aw_cut_q || !core_ok);
      w_cut_q   <= !write_done && (w_held_q || w_take) && (w_cut_q || !core_ok);
      ar_cut_q  <= !read_done && (ar_held_q || ar_take) && (ar_cut_q || !core_ok);
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_ready_q <= core_ok && !((aw_held_q && !write_done) || aw_take);
      w_ready_q  <= core_ok && !((w_held_q && !write_done) || w_take);
      ar_ready_q <= core_ok && !((ar_held_q && !read_done) || ar_take);
    end
  end

  // responses
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      b_valid_q <= 1'b0;
      b_resp_q  <= OKAY;
      r_valid_q <= 1'b0;
      r_resp_q  <= OKAY;
      r_data_q  <= '0;
    end else begin
      if (write_done) begin
        b_valid_q <= 1'b1;
        b_resp_q  <= (finish && !acknowledge_error) ? OKAY : SLVERR;
      end else if (axi_bready) begin
        b_valid_q <= 1'b0;
      end
      if (read_done) begin
        r_valid_q <= 1'b1;
        r_resp_q  <= finish ? OKAY : SLVERR;
        r_data_q  <= finish ? acknowledge_data : 32'd0;
      end else if (axi_rready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  assign axi_awready   = aw_ready_q;
  assign axi_wready    = w_ready_q;
  assign axi_arready   = ar_ready_q;
  assign axi_bvalid    = b_valid_q;
  assign axi_bresp     = b_resp_q;
  assign axi_rvalid    = r_valid_q;
  assign axi_rresp     = r_resp_q;
  assign axi_rdata     = r_data_q;
  assign request       = request_q;
  assign request_write = request_write_q;

endmodule
