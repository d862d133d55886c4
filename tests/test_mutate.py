import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tools"))
import mutate  # noqa: E402


@pytest.mark.parametrize("operator, line, expected", [
    ("eq_ne", "if (a == b) x <= 1;", "if (a != b) x <= 1;"),
    ("and_or", "assign y = a && b; // label", "assign y = a || b; // label"),
    ("invert_if", "if (a && (b || c)) x <= 1;", "if (!(a && (b || c))) x <= 1;"),
    ("constant_plus_one", "count <= count + 4'd3;", "count <= count + 4'd4;"),
    ("add_sub", "count <= count + 1;", "count <= count - 1;"),
    ("less_greater", "assign y = a < b;", "assign y = a >= b;"),
    ("lpf_site", 'LOCATE COMP "x" SITE "C13";', 'LOCATE COMP "x" SITE "C14";'),
    ("lpf_io_type", 'IOBUF PORT "x" IO_TYPE=LVCMOS25;', 'IOBUF PORT "x" IO_TYPE=LVCMOS33;'),
    ("lpf_frequency", 'FREQUENCY PORT "clk25" 25.0 MHZ;', 'FREQUENCY PORT "clk25" 12.5 MHZ;'),
])
def test_operator(operator, line, expected):
    assert mutate.OPERATORS[operator](line) == expected


def test_nonblocking_assignment_is_not_a_compare():
    assert mutate.less_greater("x <= y;") is None


def test_rewritten_line_is_followed():
    lines = ["a", "  if (ready_now && valid) go <= 1;", "b"]
    assert mutate.locate(lines, "if (ready && valid) go <= 1;") == 1


def test_deleted_line_is_an_error():
    with pytest.raises(LookupError):
        mutate.locate(["a", "b"], "if (ready && valid) go <= 1;")
