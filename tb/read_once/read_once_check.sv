// ============================================================================
// read_once_check.sv
// Ring read monitor bound to every decoder tile
// ============================================================================

module read_once_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       ring_ren,
  input logic [6:0] ring_raddr,
  input logic [7:0] ring_rptr
);

  localparam int RING_WORDS = 128;

  int         tile     = -1;
  int         cycle    = 0;
  bit         armed    = 1'b0;
  int         reads    = 0;
  int         repeats  = 0;
  logic [7:0] released = '0;
  bit         held       [RING_WORDS];
  int         read_cycle [RING_WORDS];

  // Tile number from the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_tile") begin
        tile = path.getc(i + 6) - "0";
      end
    end
    foreach (held[a]) begin
      held[a] = 1'b0;
    end
  end

  // A word stays at its address until ring_rptr passes it, and the dispatcher
  // writes an address only after the release pointer has passed it. A second
  // read of an address with no release of it in between therefore reads the
  // same word again, however far apart the two reads are. The read is taken
  // before the release of the same cycle, since no read of a word reaches the
  // pins after its release.
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      armed    = rst_n === 1'b0;
      released = ring_rptr;
      foreach (held[a]) begin
        held[a] = 1'b0;
      end
    end else if (armed) begin
      if (ring_ren === 1'b1) begin
        reads++;
        if (held[ring_raddr]) begin
          repeats++;
          $display("BENCH FAIL ring word read twice: tile %0d, address %0d, cycles %0d and %0d (%0t)",
                   tile, ring_raddr, read_cycle[ring_raddr], cycle, $realtime);
        end
        held[ring_raddr]       = 1'b1;
        read_cycle[ring_raddr] = cycle;
      end
      while (released != ring_rptr) begin
        held[released[6:0]] = 1'b0;
        released++;
      end
    end
  end

  final begin
    $display("READ ONCE tile %0d: %0d reads, %0d repeated", tile, reads, repeats);
  end

endmodule
