// Netlist logic of functional ECO 2, mapped to cells by make. The flops have
// only an inverted output, so register values come in inverted, and each
// output is the D of the flop that it names.
module iqme_functional_eco_2_logic (
  input  logic       received_n,   // QN of u_registers.u_command_crossing.received
  input  logic       status_n,     // QN of u_registers.u_command_crossing.destination_data[40]
  input  logic [2:0] state_n,      // QN of u_frame.state, IDLE when all are 1
  input  logic       write_n,      // QN of u_registers.matrix_write
  input  logic       ce_next,      // D of u_solver.matrix_ce as synthesized
  input  logic       rst,          // synchronized clk reset
  input  logic       done_n,       // QN of u_solver.solve_done
  input  logic [7:0] zero_n,       // QN of u_solver.zero_chains
  input  logic [7:0] kept_n,       // QN of u_solver.kept_chains
  output logic       write_next,   // u_registers.matrix_write
  output logic       ce_fixed,     // u_solver.matrix_ce
  output logic       we_next,      // u_solver.matrix_we
  output logic [7:0] kept_next     // u_solver.kept_chains
);

  // Matrix write without reset
  assign write_next = !received_n && status_n && &state_n;
  assign ce_fixed   = ce_next || !write_n;
  assign we_next    = !write_n;

  // Reported zero chains
  assign kept_next = rst ? 8'd0 : (done_n ? ~kept_n : ~zero_n);

endmodule
