// The tile's register port and the port's agent beside a copy whose register port loads its status in every cycle.
`include "register_port_flag.svh"
module register_status_check
  import gvd_pkg::*;
#(
  parameter int FEXT_TAPS      = 1,
  parameter bit STATUS_WATCHED = 1'b0
) (
  input  logic                                                            clk,
  input  logic                                                            tile_rst_n,
  input  logic                                                            agent_rst_n,
  input  logic                                                            core_rst_n,
  input  logic                                                            link_rst_n,
  input  logic                                                            request_toggle,
  input  logic                                                            request_write,
  input  logic [10:0]                                                     request_address,
  input  logic [15:0]                                                     request_data,
  input  logic                                                            overflow_event,
  input  logic                                                            filled,
  input  logic                                                            advance,
  input  logic [PAIRS-1:0]                                                saturated,
  input  logic [PAIRS-1:0][COEF_WIDTH-1:0]                                isi_coef,
  input  logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0][COEF_WIDTH-1:0] fext_coef
);

  typedef struct packed {
    logic                                                   acknowledge_toggle;
    logic [1:0]                                             response_status;
    logic [15:0]                                            response_data;
    logic [19:0]                                            deskew;
    logic                                                   cfg_valid;
    logic                                                   cfg_write;
    logic [7:0]                                             cfg_addr;
    logic [15:0]                                            cfg_wdata;
    logic                                                   cfg_rvalid;
    logic [15:0]                                            cfg_rdata;
    logic                                                   adapt;
    logic [3:0]                                             step;
    logic [PAIRS-1:0]                                       write_isi;
    logic [PAIRS-1:0][AGGRESSORS-1:0][FEXT_TAPS-1:0]        write_fext;
    logic [COEF_WIDTH-1:0]                                  write_value;
  } port_view_t;

  port_view_t  original, mutant;
  logic [1:0]  status_original, status_mutant;

  logic        started = 1'b0;

  // ORIGINAL
  gvd_agent u_agent_original (
    .clk                (clk),
    .rst_n              (agent_rst_n),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (original.acknowledge_toggle),
    .response_status    (original.response_status),
    .response_data      (original.response_data),
    .tile_cfg_valid     (original.cfg_valid),
    .tile_cfg_write     (original.cfg_write),
    .tile_cfg_addr      (original.cfg_addr),
    .tile_cfg_wdata     (original.cfg_wdata),
    .tile_cfg_rvalid    (original.cfg_rvalid),
    .tile_cfg_rdata     (original.cfg_rdata),
    .tile_cfg_status    (status_original),
    .deskew             (original.deskew),
    .overflow_event     (overflow_event)
  );

  gvd_register_port #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_registers_original (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .cfg_valid   (original.cfg_valid),
    .cfg_write   (original.cfg_write),
    .cfg_addr    (original.cfg_addr),
    .cfg_wdata   (original.cfg_wdata),
    .cfg_rvalid  (original.cfg_rvalid),
    .cfg_rdata   (original.cfg_rdata),
    .cfg_status  (status_original),
    .filled      (filled),
`ifdef CLIPPED_FLAG
    .advance     (advance),
    .saturated   (saturated),
`endif
    .isi_coef    (isi_coef),
    .fext_coef   (fext_coef),
    .adapt       (original.adapt),
    .step        (original.step),
    .write_isi   (original.write_isi),
    .write_fext  (original.write_fext),
    .write_value (original.write_value)
  );

  // MUTANT
  gvd_agent u_agent_mutant (
    .clk                (clk),
    .rst_n              (agent_rst_n),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (mutant.acknowledge_toggle),
    .response_status    (mutant.response_status),
    .response_data      (mutant.response_data),
    .tile_cfg_valid     (mutant.cfg_valid),
    .tile_cfg_write     (mutant.cfg_write),
    .tile_cfg_addr      (mutant.cfg_addr),
    .tile_cfg_wdata     (mutant.cfg_wdata),
    .tile_cfg_rvalid    (mutant.cfg_rvalid),
    .tile_cfg_rdata     (mutant.cfg_rdata),
    .tile_cfg_status    (status_mutant),
    .deskew             (mutant.deskew),
    .overflow_event     (overflow_event)
  );

  gvd_register_port_status_loaded #(
    .FEXT_TAPS (FEXT_TAPS)
  ) u_registers_mutant (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .cfg_valid   (mutant.cfg_valid),
    .cfg_write   (mutant.cfg_write),
    .cfg_addr    (mutant.cfg_addr),
    .cfg_wdata   (mutant.cfg_wdata),
    .cfg_rvalid  (mutant.cfg_rvalid),
    .cfg_rdata   (mutant.cfg_rdata),
    .cfg_status  (status_mutant),
    .filled      (filled),
`ifdef CLIPPED_FLAG
    .advance     (advance),
    .saturated   (saturated),
`endif
    .isi_coef    (isi_coef),
    .fext_coef   (fext_coef),
    .adapt       (mutant.adapt),
    .step        (mutant.step),
    .write_isi   (mutant.write_isi),
    .write_fext  (mutant.write_fext),
    .write_value (mutant.write_value)
  );

  // START
  // Judged from a cycle in which every reset is asserted, as at power-on, and each reset is free after that.
  always_ff @(posedge clk) begin
    if (!tile_rst_n && !agent_rst_n && !core_rst_n && !link_rst_n) begin
      started <= 1'b1;
    end
  end

  // PROPERTIES
  // The agent and port registers behind the views are compared too, so that the induction closes, and so
  // are the clipped flag's registers where the port has them. The bad input watches the tile's status pins
  // as well, which the mutant changes between responses.
  always_comb begin
    if (started) begin
      views_match: assert (original == mutant);
      agents_match: assert (u_agent_original.state == u_agent_mutant.state
                            && u_agent_original.held_address == u_agent_mutant.held_address
                            && u_agent_original.overflow == u_agent_mutant.overflow
                            && u_agent_original.request_seen == u_agent_mutant.request_seen
                            && u_agent_original.u_request_sync.capture == u_agent_mutant.u_request_sync.capture
                            && u_agent_original.tile_response_valid == u_agent_mutant.tile_response_valid
                            && u_agent_original.tile_response_data == u_agent_mutant.tile_response_data
                            && (!u_agent_original.tile_response_valid
                                || u_agent_original.tile_response_status == u_agent_mutant.tile_response_status));
      ports_match: assert (u_registers_original.request_valid == u_registers_mutant.request_valid
                           && u_registers_original.request_write == u_registers_mutant.request_write
                           && u_registers_original.request_addr == u_registers_mutant.request_addr
                           && u_registers_original.request_data == u_registers_mutant.request_data);
      responses_match: assert (!original.cfg_rvalid || status_original == status_mutant);
`ifdef CLIPPED_FLAG
      flags_match: assert (u_registers_original.clipped == u_registers_mutant.clipped
                           && u_registers_original.lms_edge == u_registers_mutant.lms_edge
                           && u_registers_original.saturated_seen == u_registers_mutant.saturated_seen);
`endif
      if (STATUS_WATCHED) begin
        status_match: assert (status_original == status_mutant);
      end
    end
  end

endmodule
