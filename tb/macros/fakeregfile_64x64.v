// Register file model fakeregfile_64x64

module fakeregfile_64x64 (
  output reg [63:0]  rdata_out,
  input      [5:0]   raddr_in,
  input      [5:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in,
  input              rclk,
  input              wclk,
  input              ren_in,
  input              wen_in
);

  reg [63:0] mem [0:63];

  integer row;

  // Start with unknown contents
  initial begin
    for (row = 0; row < 64; row = row + 1)
      mem[row] = {64{1'bx}};
    rdata_out = {64{1'bx}};
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Back-door load for tests
  // It loads nothing unless +backdoor_scope is given and this instance's path (%m) contains its text.
  // Each +backdoor_load_K=CYCLE,WORD,DATA, for K = 0, 1, ... in order of CYCLE, then writes DATA (hex)
  // into WORD at the falling wclk edge after rising edge CYCLE, counted from the start.
  string backdoor_scope;
  string backdoor_text;
  integer backdoor_number;
  integer backdoor_edges;
  longint backdoor_cycle;
  integer backdoor_word;
  reg [63:0] backdoor_data;

  function automatic bit path_contains(input string path, input string part);
    for (int first = 0; first + part.len() <= path.len(); first++)
      if (path.substr(first, first + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("backdoor_scope=%s", backdoor_scope) && path_contains($sformatf("%m"), backdoor_scope)) begin
      backdoor_edges = 0;
      for (backdoor_number = 0;
           $value$plusargs($sformatf("backdoor_load_%0d=%%s", backdoor_number), backdoor_text);
           backdoor_number = backdoor_number + 1) begin
        if ($sscanf(backdoor_text, "%d,%d,%h", backdoor_cycle, backdoor_word, backdoor_data) != 3
            || backdoor_word < 0 || backdoor_word > 63 || backdoor_cycle < backdoor_edges)
          $error("%m: back-door load %0d unreadable or out of order: %s", backdoor_number, backdoor_text);

        // Count rising edges up to the load, then write between edges
        while (backdoor_edges < backdoor_cycle) begin
          @(posedge wclk);
          backdoor_edges = backdoor_edges + 1;
        end
        @(negedge wclk);
        mem[backdoor_word] <= backdoor_data;
        $display("%m: back-door load %0d, word %0d = %h after clock edge %0d", backdoor_number, backdoor_word,
                 backdoor_data, backdoor_edges);
      end
    end
  end

  // Read one row
  // A write counts as simultaneous when wclk is high at the read edge, as both clocks share one net.
  // That read returns X. rdata_out holds between reads.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && wclk && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else if (ren_in)
      rdata_out <= {64{1'bx}};
  end

endmodule
