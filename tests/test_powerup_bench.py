"""The power-up testbench runner: each case judged against its expected verdict."""

from test_own_checks import run_python

BENCH = """module small_tb;
  string name;
  initial begin
    void'($value$plusargs("test=%s", name));
    #10;
    if (name == "good") $display("BENCH PASS");
    else if (name == "bad") begin $error("wrong value"); $display("BENCH FAIL (1 errors)"); end
    else $display("nothing judged");
    $finish;
  end
endmodule
"""


def run(tmp_path, *cases):
    bench = tmp_path / "small_tb.sv"
    bench.write_text(BENCH)
    arguments = ["--bench", bench, "--top", "small_tb", "--period-ns", "1.0", "--work", tmp_path / "work"]
    for case in cases:
        arguments += ["--case", case]
    return run_python("powerup_bench.py", arguments)


def test_expected_verdicts_pass(tmp_path):
    code, out = run(tmp_path, "good:pass", "bad:fail")
    assert code == 0, out
    assert "2 passed, 0 failed" in out


def test_a_failing_case_expected_to_pass_fails(tmp_path):
    code, out = run(tmp_path, "bad:pass")
    assert code == 1
    assert "FAIL  case bad" in out and "wrong value" in out


def test_a_passing_case_expected_to_fail_fails(tmp_path):
    code, out = run(tmp_path, "good:fail")
    assert code == 1
    assert "FAIL  case good" in out


def test_a_run_without_verdict_fails(tmp_path):
    code, out = run(tmp_path, "silent:pass")
    assert code == 1
    assert "no BENCH line" in out
