// AXI4-Lite master of the testbench
module cca_tb_axi (
  input  logic        clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Handshakes wait at most this long, so a silent slave fails and never hangs
  real timeout_ns = 2000.0;
  int errors = 0;

  // Times of the last transfers, for latency and rate figures
  real write_issue_ns;
  real write_accept_ns;
  real write_response_ns;
  real read_address_ns;

  // Inputs change this long after an edge of cfg_clk_out
  localparam real DRIVE_NS = 0.1;

  // With check_latency set, read data and write responses must rise one cycle
  // after the edge that took the address or the last write beat, so they are
  // taken at the second edge after it. A write to slow_address (CLOCK_MODE,
  // answered when its switch ends) is exempt.
  bit check_latency = 1'b0;
  logic [11:0] slow_address = 12'h004;

  // With present_now set, a write is driven at once and not after the next
  // edge, so that it can wait at the ports while cfg_clk_out is stopped.
  bit present_now = 1'b0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = 4'hF;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL axi %s at %0.3f ns", what, $realtime);
  endtask

  // Waits for the next edge, or fails once the deadline has passed
  task automatic edge_until(input real deadline_ns, output bit late);
    late = 1'b0;
    fork
      @(posedge clk);
      #(deadline_ns - $realtime > 0.001 ? deadline_ns - $realtime : 0.001);
    join_any
    disable fork;
    if ($realtime >= deadline_ns) begin
      late = 1'b1;
    end
  endtask

  // Write and read servers. Callers only post a request and wait, so that the
  // handshake code is built once and not copied into every call site.
  bit write_go = 1'b0;
  bit write_done = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobes;
  logic [1:0] write_result;

  task automatic write_server(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    real deadline_ns;
    bit late;
    bit address_done;
    bit data_done;
    int waited;
    response = 2'b11;
    deadline_ns = $realtime + timeout_ns;
    if (!present_now) begin
      edge_until(deadline_ns, late);
      if (late) begin
        fail($sformatf("write 0x%03h: cfg_clk_out does not run", address));
        return;
      end
      #(DRIVE_NS);
    end
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;
    write_issue_ns = $realtime;
    deadline_ns = $realtime + timeout_ns;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      edge_until(deadline_ns, late);
      if (late) begin
        fail($sformatf("write 0x%03h: no awready or wready", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      write_accept_ns = $realtime;
      #(DRIVE_NS);
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end
    end
    // edges sample the values from before the edge, so bvalid here is a transfer
    waited = 0;
    forever begin
      edge_until(deadline_ns, late);
      if (late) begin
        fail($sformatf("write 0x%03h: no bvalid", address));
        bready = 1'b0;
        return;
      end
      waited++;
      if (bvalid) begin
        break;
      end
    end
    if (check_latency && address != slow_address && waited != 2) begin
      fail($sformatf("write 0x%03h: response taken %0d edges after both beats, expected 2", address, waited));
    end
    response = bresp;
    write_response_ns = $realtime;
    #(DRIVE_NS);
    bready = 1'b0;
  endtask

  initial begin
    forever begin
      wait (write_go);
      write_server(write_address, write_data, write_strobes, write_result);
      write_done = 1'b1;
      wait (!write_go);
      write_done = 1'b0;
    end
  end

  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobes = strobe;
    write_go = 1'b1;
    wait (write_done);
    response = write_result;
    write_go = 1'b0;
    wait (!write_done);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    write_strobe(address, data, 4'hF, response);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_strobe(address, data, 4'hF, response);
    if (response != 2'b00) begin
      fail($sformatf("write 0x%03h = 0x%08h answered %0d", address, data, response));
    end
  endtask

  bit read_go = 1'b0;
  bit read_done = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_result;

  task automatic read_server(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    real deadline_ns;
    bit late;
    int waited;
    data = '0;
    response = 2'b11;
    deadline_ns = $realtime + timeout_ns;
    edge_until(deadline_ns, late);
    if (late) begin
      fail($sformatf("read 0x%03h: cfg_clk_out does not run", address));
      return;
    end
    #(DRIVE_NS);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    deadline_ns = $realtime + timeout_ns;
    forever begin
      edge_until(deadline_ns, late);
      if (late) begin
        fail($sformatf("read 0x%03h: no arready", address));
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (arready) begin
        break;
      end
    end
    read_address_ns = $realtime;
    #(DRIVE_NS);
    arvalid = 1'b0;
    waited = 0;
    forever begin
      edge_until(deadline_ns, late);
      if (late) begin
        fail($sformatf("read 0x%03h: no rvalid", address));
        rready = 1'b0;
        return;
      end
      waited++;
      if (rvalid) begin
        break;
      end
    end
    if (check_latency && waited != 2) begin
      fail($sformatf("read 0x%03h: data taken %0d edges after the address, expected 2", address, waited));
    end
    data = rdata;
    response = rresp;
    #(DRIVE_NS);
    rready = 1'b0;
  endtask

  initial begin
    forever begin
      wait (read_go);
      read_server(read_address, read_data, read_result);
      read_done = 1'b1;
      wait (!read_go);
      read_done = 1'b0;
    end
  end

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_go = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_result;
    read_go = 1'b0;
    wait (!read_done);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("read 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
    end
  endtask

  // A read and a write of one register issued in the same cycle
  task automatic read_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic [1:0] write_response);
    logic [1:0] read_response;
    fork
      write(address, data, write_response);
      read(address, read_data, read_response);
    join
  endtask

endmodule
