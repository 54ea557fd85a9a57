// The AHB port against release 1.4's at its ports, from reset, with every input shared
//
// The bus response and the request are compared at every edge, the command and its
// data while the request is up (they have no reset, and the core copies them only
// then), and the read data in each cycle that ends an OKAY read's data phase.
// While a transfer of ours is in its data phase, the bus's hready is our hreadyout.
module top_ahb_formal (
  input logic         hclk,
  input logic         hresetn,
  input logic         rst_n,
  input logic         scan_en,
  input logic         ahb_hsel,
  input logic [7:0]   ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         core_acknowledge,
  input logic         core_busy,
  input logic         core_reset,
  input logic [255:0] core_read_data,
  input logic         core_read_uncorrectable
);

  localparam int REFERENCE = 0;
  localparam int CANDIDATE = 1;

  logic [1:0]         hreadyout;
  logic [1:0]         hresp;
  logic [1:0][31:0]   hrdata;
  logic [1:0]         request;
  logic [1:0][31:0]   command;
  logic [1:0][255:0]  command_data;

  hes_ahb_port_reference u_reference (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (hreadyout[REFERENCE]),
    .ahb_hresp               (hresp[REFERENCE]),
    .ahb_hrdata              (hrdata[REFERENCE]),
    .request                 (request[REFERENCE]),
    .command                 (command[REFERENCE]),
    .command_data            (command_data[REFERENCE]),
    .core_acknowledge        (core_acknowledge),
    .core_busy               (core_busy),
    .core_reset              (core_reset),
    .core_read_data          (core_read_data),
    .core_read_uncorrectable (core_read_uncorrectable)
  );

  hes_ahb_port u_candidate (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hreadyout           (hreadyout[CANDIDATE]),
    .ahb_hresp               (hresp[CANDIDATE]),
    .ahb_hrdata              (hrdata[CANDIDATE]),
    .request                 (request[CANDIDATE]),
    .command                 (command[CANDIDATE]),
    .command_data            (command_data[CANDIDATE]),
    .core_acknowledge        (core_acknowledge),
    .core_busy               (core_busy),
    .core_reset              (core_reset),
    .core_read_data          (core_read_data),
    .core_read_uncorrectable (core_read_uncorrectable)
  );

  logic in_reset;
  logic done;
  logic checking;

  reset_window #(
    .EDGES (4)
  ) u_reset_window (
    .clk   (hclk),
    .rst_n (hresetn),
    .done  (done)
  );

  reset_window #(
    .EDGES (4)
  ) u_fabric_reset_window (
    .clk   (hclk),
    .rst_n (rst_n),
    .done  ()
  );

  assign in_reset = !done;
  assign checking = done;
  // Registers without a reset hold the same unknown value in both copies until the
  // reset window ends, so that a read of a staging word that no write has reached
  // agrees. Before the reset has acted, either copy may load them from its own
  // power-up state.
  for (genvar slot = 0; slot < 8; slot++) begin : g_same_word
    always_comb begin
      if (in_reset) begin
        assume (u_candidate.g_data_word[slot].stored == u_reference.g_data_word[slot].stored);
      end
    end
  end

  always_comb begin
    if (in_reset) begin
      assume (u_candidate.command == u_reference.command);
      assume (u_candidate.read_words == u_reference.read_words);
      assume (u_candidate.waiting_address == u_reference.waiting_address);
      assume (u_candidate.waiting_write == u_reference.waiting_write);
      assume (u_candidate.waiting_size == u_reference.waiting_size);
    end
  end

  // our data phase: from an edge that takes our address phase to the edge where
  // hready is high
  logic data_phase;
  logic data_phase_read;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_phase_read <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
      data_phase_read <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  always_comb begin
    if (data_phase) begin
      assume (ahb_hready == hreadyout[REFERENCE]);
    end

    if (checking) begin
      assert (hreadyout[CANDIDATE] == hreadyout[REFERENCE]);
      assert (hresp[CANDIDATE] == hresp[REFERENCE]);
      assert (request[CANDIDATE] == request[REFERENCE]);
      if (request[REFERENCE]) begin
        assert (command[CANDIDATE] == command[REFERENCE]);
        assert (command_data[CANDIDATE] == command_data[REFERENCE]);
      end
      if (data_phase_read && hreadyout[REFERENCE] && !hresp[REFERENCE]) begin
        assert (hrdata[CANDIDATE] == hrdata[REFERENCE]);
      end
    end
  end

endmodule
