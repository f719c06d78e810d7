import argparse

parser = argparse.ArgumentParser()
parser.add_argument("bench")
parser.add_argument("output")
args = parser.parse_args()

# The probes read inside dut, which the locked bench never does, so they go
# into a copy in the build folder only.
PROBES = '''
  // PROBES
  always @(posedge core_clk) begin
    if (dut.u_regs.captured) begin
      $display("DIAG take edge=%0d t=%0t op=%0d addr=%02h desc_count=%0d desc_pop=%0d push_valid=%0d push_accept=%0d status_level=%0d rst_low=%0d",
               edge_count, $time, dut.u_regs.op, dut.u_regs.addr, dut.u_queue.desc_count, dut.u_queue.desc_pop,
               dut.u_regs.push_valid, dut.u_queue.push_accept, dut.u_regs.status[3:0], !core_rst_n);
    end
    if (dut.u_queue.desc_pop && test_name == "ring") begin
      $display("DIAG pop edge=%0d t=%0t desc_count=%0d", edge_count, $time, dut.u_queue.desc_count);
    end
  end
  always @(negedge core_rst_n) $display("DIAG core_rst_n fall t=%0t edge=%0d ring_edge=%0d", $time, edge_count, ring_edge);
  always @(posedge core_rst_n) $display("DIAG core_rst_n rise t=%0t edge=%0d ring_edge=%0d", $time, edge_count, ring_edge);
'''

ACCESS = ('    $display("DIAG access hdr=%h sent_ring=%0d done_ring=%0d start_core=%0d now_core=%0d t=%0t '
          'core_low_edges=%0d", post_header[ticket % OPS], ticket_sent_edge[ticket % OPS], '
          'ticket_done_edge[ticket % OPS], ticket_start_core[ticket % OPS], edge_count, $time, core_low_edges);')
READ_TRIAL = ('      $display("DIAG trial read offset=%0d start=%0d transfer=%0d arrival=%0d lag=%0d full=%0d '
              'value=%h t_start=%0t", offset, start, transfer, arrival, lag, full, value, $time);')
PUSH_TRIAL = ('    if (push_trial) $display("DIAG trial push offset=%0d start=%0d transfer=%0d arrival=%0d '
              'refusal=%0d", offset, start, transfer, arrival, refusal);')

lines = open(args.bench).read().split("\n")
output = []
for number, line in enumerate(lines):
    if line.startswith("endmodule"):
        output.append(PROBES)
    output.append(line)
    text = line.strip()
    if text == "ring_wait(ticket, 20000);" and "task automatic ring_access" in "".join(lines[number - 5:number]):
        output.append(ACCESS)
    if text == "full = value[3:0] == 4'd8;":
        output.append(READ_TRIAL)
    if text == "lag = fr_rise_edge - 1 - transfer;":
        output.append(PUSH_TRIAL)

if [output.count(probe) for probe in (PROBES, ACCESS, READ_TRIAL, PUSH_TRIAL)] != [1, 1, 1, 1]:
    raise SystemExit("probe.py: the bench no longer has the lines that the probes follow")
open(args.output, "w").write("\n".join(output))
