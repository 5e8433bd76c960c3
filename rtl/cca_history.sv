// One radio's sample history: two 256x64 banks (bank = address bit 0) behind a
// fixed five-edge read path. The partition's request is registered beside the
// macros and always wins its bank. Engine requests are registered here too,
// and one is granted in a cycle in which the partition leaves its bank free,
// lower engine index first, at most one engine a cycle. Read data is
// registered the cycle after each access and again at the output, so the
// partition sees it on the fifth edge after it launched the address and an
// engine three cycles after its grant.
module cca_history #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // partition side
  input  logic                   part_req,
  input  logic                   part_we,
  input  logic [8:0]             part_addr,
  input  logic [63:0]            part_wdata,
  output logic [63:0]            part_rdata,

  // engine side
  input  logic [NUM_ENGINES-1:0] eng_req,
  input  logic [NUM_ENGINES-1:0][8:0] eng_addr,
  output logic [NUM_ENGINES-1:0] eng_grant,
  output logic                   eng_rvalid,
  output logic [1:0]             eng_rindex,
  output logic [63:0]            eng_rdata,

  // write notifications
  output logic                   wr_valid,
  output logic [8:0]             wr_addr
);

  // Local reset stage. The core reset reaches several thousand flops, so each
  // unit takes it through a register of its own and the tree spans two cycles.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // request register
  logic        req_valid;
  logic        req_we;
  logic [8:0]  req_addr;
  logic [63:0] req_wdata;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= part_req;
    end
  end

  always_ff @(posedge clk) begin
    req_we <= part_we;
    req_addr <= part_addr;
    req_wdata <= part_wdata;
  end

  assign wr_valid = req_valid && req_we;
  assign wr_addr = req_addr;

  // engine request registers
  // The engines sit far from the macros, so their requests are registered
  // here before they reach the banks. The copy is a cycle old, so a request
  // granted in the last cycle is masked. An engine that has dropped its
  // request ignores the grant, and the access then returns no data.
  logic [NUM_ENGINES-1:0]      eng_req_held;
  logic [NUM_ENGINES-1:0][8:0] eng_addr_held;
  logic [NUM_ENGINES-1:0]      granted_last;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      eng_req_held <= '0;
      granted_last <= '0;
    end else begin
      eng_req_held <= eng_req;
      granted_last <= eng_grant;
    end
  end

  always_ff @(posedge clk) begin
    eng_addr_held <= eng_addr;
  end

  // engine arbitration
  logic [NUM_ENGINES-1:0] eligible;
  logic                   eng_chosen;
  logic                   eng_any;
  logic                   eng_bank;
  logic [7:0]             eng_row;
  logic [1:0]             eng_index;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eligible[e] = eng_req_held[e] && !granted_last[e] && !(req_valid && (req_addr[0] == eng_addr_held[e][0]));
    end
  end

  always_comb begin
    eng_chosen = 1'b0;
    eng_bank = 1'b0;
    eng_row = 8'd0;
    eng_index = 2'd0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (eligible[e]) begin
        eng_chosen = 1'b1;
        eng_bank = eng_addr_held[e][0];
        eng_row = eng_addr_held[e][8:1];
        eng_index = 2'(e);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eng_grant[e] = eng_chosen && (eng_index == 2'(e));
    end
  end

  assign eng_any = |(eng_grant & eng_req);

  // banks
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = (req_valid && (req_addr[0] == 1'(b))) || (eng_chosen && (eng_bank == 1'(b)));
      bank_we[b] = req_valid && req_we && (req_addr[0] == 1'(b));
      bank_addr[b] = (req_valid && (req_addr[0] == 1'(b))) ? req_addr[8:1] : eng_row;
    end
  end

  cca_sram_256x64 u_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(req_wdata),
    .rdata(bank_rdata[0])
  );

  cca_sram_256x64 u_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(req_wdata),
    .rdata(bank_rdata[1])
  );

  // access stage: which bank each reader used
  logic       part_read;
  logic       part_bank;
  logic       eng_read;
  logic       eng_read_bank;
  logic [1:0] eng_read_index;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      part_read <= 1'b0;
      eng_read <= 1'b0;
    end else begin
      part_read <= req_valid && !req_we;
      eng_read <= eng_any;
    end
  end

  always_ff @(posedge clk) begin
    part_bank <= req_addr[0];
    eng_read_bank <= eng_bank;
    eng_read_index <= eng_index;
  end

  // read-data registers, loaded only in the cycle after a read access
  logic [63:0] part_data;
  logic [63:0] eng_data;
  logic        eng_data_valid;
  logic [1:0]  eng_data_index;

  always_ff @(posedge clk) begin
    if (part_read) begin
      part_data <= bank_rdata[part_bank];
    end
    if (eng_read) begin
      eng_data <= bank_rdata[eng_read_bank];
    end
    eng_data_index <= eng_read_index;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      eng_data_valid <= 1'b0;
      eng_rvalid <= 1'b0;
    end else begin
      eng_data_valid <= eng_read;
      eng_rvalid <= eng_data_valid;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    part_rdata <= part_data;
    eng_rdata <= eng_data;
    eng_rindex <= eng_data_index;
  end

endmodule
