// Join winners checked against the label sets, bound into the labeler
//
// set_new only reaches the root set and the allocation mask, so a labeler
// whose set_new read 1 on a join (sign-off's mutant 92 of the top) differs
// only where a join's winner is not already a root, or is still free. This
// checker counts the joins and stops on either.
module labeler_root_check
  import hcfar_pkg::*;
(
  input logic               unit_clk,
  input logic               rst_n,
  input logic               set_valid,
  input logic               set_new,
  input logic [LABEL_W-1:0] set_label,
  input logic [LABELS-1:0]  is_root,
  input logic [LABELS-1:0]  free_set
);

  int joins = 0;
  int new_labels = 0;
  int misses = 0;

  always @(posedge unit_clk) begin
    if (rst_n && set_valid && set_new) begin
      new_labels++;
    end
    if (rst_n && set_valid && !set_new) begin
      joins++;
      if (!is_root[set_label] || free_set[set_label]) begin
        misses++;
        $error("labeler_root_check: join winner %0d is_root %b free %b", set_label, is_root[set_label],
               free_set[set_label]);
      end
    end
  end

  final begin
    $display("labeler_root_check: %0d joins, %0d new labels, %0d winners not a root in use", joins, new_labels,
             misses);
  end

endmodule

bind labeler labeler_root_check u_root_check (
  .unit_clk  (unit_clk),
  .rst_n     (rst_n),
  .set_valid (set_valid),
  .set_new   (set_new),
  .set_label (set_label),
  .is_root   (is_root),
  .free_set  (free_set)
);
