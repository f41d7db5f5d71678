// ============================================================================
// drain_latency_probe.sv : drain read latency at the bank pins
// ============================================================================

// The probe is bound to every bank and reads only the bank's pins. It relies
// on the drain unit's command register driving drain_valid with no stage
// between, and on its input register taking drain_return_valid straight from
// the pin. The bank is a hardened macro that keeps its module and port names
// in the top's netlists, so the binding also holds at gate level.
module drain_latency_probe (
  input logic clk,
  input logic rst_n,
  input logic drain_valid,
  input logic drain_return_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LIMIT = 6;

  int     bank;
  bit     corner;
  longint edge_number = 0;
  longint command_edges[$];
  int     reads       = 0;
  int     smallest    = 0;
  int     largest     = 0;

  initial begin
    bank   = sram_probe::number_after($sformatf("%m"), "bank_");
    corner = (bank == 0 || bank == 3 || bank == 4 || bank == 7);
  end

  // Edge counting
  // A command seen on the pin at an edge was loaded into the command
  // register one edge earlier. A return seen on the pin at an edge is loaded
  // into the input register at that same edge.
  always @(posedge clk) begin
    edge_number++;
    if (!rst_n) begin
      command_edges.delete();
    end else begin
      if (drain_return_valid) begin
        if (command_edges.size() == 0) begin
          $error("drain return from bank %0d at edge %0d with no command outstanding", bank, edge_number);
        end else begin
          longint cycles;
          cycles = edge_number - command_edges.pop_front();
          if (reads == 0 || cycles < smallest)
            smallest = int'(cycles);
          reads++;
          if (cycles > largest)
            largest = int'(cycles);
          assert (cycles <= LIMIT)
            else $error("drain read of bank %0d returns %0d cycles after its command, limit %0d",
                        bank, cycles, LIMIT);
        end
      end
      if (drain_valid)
        command_edges.push_back(edge_number - 1);
    end
  end

  // Figures
  final begin
    if (command_edges.size() != 0)
      $error("drain reads of bank %0d: %0d commands never returned", bank, command_edges.size());
    if (corner) begin
      if (reads == 0)
        $error("drain reads of bank %0d: none seen", bank);
      else
        $display("FIGURE drain_bank%0d_cycles %0d", bank, largest);
    end
    $display("drain reads of bank %0d: %0d, from %0d to %0d cycles", bank, reads, smallest, largest);
  end

endmodule

bind bank drain_latency_probe drain_latency_probe (
  .clk                (clk),
  .rst_n              (rst_n),
  .drain_valid        (drain_valid),
  .drain_return_valid (drain_return_valid)
);
