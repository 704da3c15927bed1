"""The mutant check of ECO 2's lines: each mutant must be killed, and only added lines are mutated."""

import json

from test_own_checks import run_python

# A counter whose patch adds a hold, and a bench that checks the count
BEFORE = """module counter (input logic clk, input logic hold, output logic [3:0] count);
  always_ff @(posedge clk) begin
    count <= count + 4'd1;
  end
endmodule
"""

AFTER = """module counter (input logic clk, input logic hold, output logic [3:0] count);
  logic enable;
  assign enable = !hold;
  initial count = 4'd0;
  always_ff @(posedge clk) begin
    if (enable) count <= count + 4'd1;
  end
endmodule
"""

BENCH = """module small_tb;
  logic clk = 1'b0;
  logic hold = 1'b0;
  logic [3:0] count;
  counter dut (.clk(clk), .hold(hold), .count(count));
  always #2 clk = !clk;
  initial begin
    repeat (3) @(posedge clk);
    #1 hold = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    if (count == 4'd3) $display("BENCH PASS");
    else begin $error("count %0d", count); $display("BENCH FAIL (1 errors)"); end
    $finish;
  end
endmodule
"""

PATCH = """--- a/small.sv
+++ b/small.sv
@@ -1,5 +1,8 @@
 module counter (input logic clk, input logic hold, output logic [3:0] count);
+  logic enable;
+  assign enable = !hold;
+  initial count = 4'd0;
   always_ff @(posedge clk) begin
-    count <= count + 4'd1;
+    if (enable) count <= count + 4'd1;
   end
 endmodule
"""


def mutant(name, old, new):
    return f'[[mutant]]\nname = "{name}"\nfile = "small.sv"\nfrom = "{old}"\nto = "{new}"\nreason = "test"\n\n'


def run(tmp_path, mutants, design=AFTER):
    source = tmp_path / "rtl"
    source.mkdir(exist_ok=True)
    (source / "small.sv").write_text(design)
    (tmp_path / "small_tb.sv").write_text(BENCH)
    (tmp_path / "small.patch").write_text(PATCH)
    (tmp_path / "design.json").write_text(json.dumps({"files": ["rtl/small.sv"]}))
    (tmp_path / "mutants.toml").write_text("".join(mutants))
    return run_python("eco2_mutants.py", [
        "--source", source, "--order", tmp_path / "design.json", "--patch", tmp_path / "small.patch",
        "--mutants", tmp_path / "mutants.toml", "--bench", f"small:{tmp_path / 'small_tb.sv'}:small_tb:one",
        "--period-ns", "1.0", "--work", tmp_path / "work"])


def test_a_killed_mutant_passes(tmp_path):
    code, out = run(tmp_path, [mutant("no_hold", "assign enable = !hold;", "assign enable = 1'b1;")])
    assert code == 0, out
    assert "pass  mutant no_hold" in out and "small fails at one" in out


def test_a_surviving_mutant_fails(tmp_path):
    code, out = run(tmp_path, [mutant("same", "assign enable = !hold;", "assign enable = ~hold;")])
    assert code == 1
    assert "FAIL  mutant same" in out and "survives" in out


def test_a_line_outside_the_patch_is_refused(tmp_path):
    code, out = run(tmp_path, [mutant("old_line", "module counter (", "module counter  (")])
    assert code == 1
    assert "not a line that the patch adds" in out


def test_a_change_that_does_not_apply_once_fails(tmp_path):
    code, out = run(tmp_path, [mutant("absent", "assign enable = hold;", "assign enable = 1'b0;")])
    assert code == 1
    assert "occurs 0 times" in out


def test_a_failing_patched_design_judges_no_mutant(tmp_path):
    code, out = run(tmp_path, [mutant("no_hold", "assign enable = !hold;", "assign enable = 1'b1;")],
                    design=AFTER.replace("!hold", "1'b1 || hold"))
    assert code == 1
    assert "FAIL  patched RTL" in out and "no mutant can be judged" in out
    assert "mutant no_hold" not in out


def test_a_mutant_that_changes_nothing_is_refused(tmp_path):
    code, out = run(tmp_path, [mutant("none", "assign enable = !hold;", "assign enable = !hold;")])
    assert code == 1
    assert "changes nothing" in out
