import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CONSTRAINTS = ROOT / "constraints"
BASE_PERIOD = 625
GRADE_PERIOD = 678
PAIRS = ["ske_tile.func", "corvus_ske.func", "corvus_ske.shift"]


def thousands(value):
    return f"{value:,}"


def margin(period):
    return 2 * period - 1000


# PERIOD RULES
# The only values that may differ between the grades, each as a pattern with
# one group for the value and the value that the period gives. Port delays
# stay in ps as the files give them, and half-period budgets are written as
# expressions of clk_period, so both are held equal.
RULES = {
    "core clock period": (r"^set clk_period (\d+)$", lambda period: str(period)),
    "shift mode's bound of one functional period": (r"^set crossing_bound (\d+)$", lambda period: str(period)),
    "two core periods in the request word's note": (r"two core periods \(([\d,]+) ps\)",
                                                    lambda period: thousands(2 * period)),
    # The 678 ps note rounds the margin down to 100 ps and says "over".
    "margin of the request word's 1,000 ps bound": (
        r"bound of 1,000 ps keeps ((?:over )?\d+) ps",
        lambda period: {str(margin(period)), f"over {margin(period) // 100 * 100}"}),
}
PAIR_RULES = {
    "ske_tile.func": ["core clock period"],
    "corvus_ske.func": ["core clock period", "two core periods in the request word's note",
                        "margin of the request word's 1,000 ps bound"],
    "corvus_ske.shift": ["shift mode's bound of one functional period",
                         "two core periods in the request word's note",
                         "margin of the request word's 1,000 ps bound"],
}


def grade_name(period):
    return f"{round(1000 / period, 3):g} GHz"


def grade_note(lines, has_note):
    """The comment lines right above the core clock's period, which name the grade in words."""
    if not has_note:
        return 0, 0
    end = next(index for index, line in enumerate(lines) if line.startswith("set clk_period "))
    start = end
    while start > 0 and lines[start - 1].startswith("# ") and not lines[start - 1][2:].isupper():
        start -= 1
    return start, end


def expected(rule, period):
    value = RULES[rule][1](period)
    return value if isinstance(value, set) else {value}


def differences(base_text, grade_text, rules, has_note=True):
    base_lines = base_text.splitlines()
    grade_lines = grade_text.splitlines()
    problems = []

    # Grade notes
    base_start, base_end = grade_note(base_lines, has_note)
    grade_start, grade_end = grade_note(grade_lines, has_note)
    for period, lines, start, end in [(BASE_PERIOD, base_lines, base_start, base_end),
                                      (GRADE_PERIOD, grade_lines, grade_start, grade_end)]:
        if has_note and grade_name(period) not in " ".join(line[2:] for line in lines[start:end]):
            problems.append(f"the note above the period of the {period} ps file does not name {grade_name(period)}")
    base_lines = base_lines[:base_start] + base_lines[base_end:]
    numbered = [(number, line) for number, line in enumerate(grade_lines, 1) if not grade_start < number <= grade_end]
    if len(base_lines) != len(numbered):
        problems.append(f"{len(base_lines)} lines at {BASE_PERIOD} ps, {len(numbered)} at {GRADE_PERIOD} ps")

    # Line by line, numbered as in the 678 ps file
    used = set()
    for base, (number, grade) in zip(base_lines, numbered):
        matched = False
        for rule in rules:
            pattern = RULES[rule][0]
            base_match = re.search(pattern, base)
            grade_match = re.search(pattern, grade)
            if not base_match and not grade_match:
                continue
            matched = True
            used.add(rule)
            if not base_match or not grade_match:
                problems.append(f"line {number} ({rule}) is not alike in both grades: {base!r}, {grade!r}")
                continue
            if base[:base_match.start(1)] + base[base_match.end(1):] != grade[:grade_match.start(1)] + grade[grade_match.end(1):]:
                problems.append(f"line {number} ({rule}) differs beyond its value: {base!r}, {grade!r}")
            for period, match in [(BASE_PERIOD, base_match), (GRADE_PERIOD, grade_match)]:
                if match.group(1) not in expected(rule, period):
                    problems.append(f"line {number} ({rule}) gives {match.group(1)} at {period} ps, "
                                    f"not {' or '.join(sorted(expected(rule, period)))}")
        if not matched and base != grade:
            problems.append(f"line {number} differs: {base!r} at {BASE_PERIOD} ps, {grade!r} at {GRADE_PERIOD} ps")
    for rule in rules:
        if rule not in used:
            problems.append(f"no line for {rule}")
    return problems


def read_pair(name):
    return (CONSTRAINTS / f"{name}.sdc").read_text(), (CONSTRAINTS / f"{name}.{GRADE_PERIOD}.sdc").read_text()


@pytest.mark.parametrize("name", PAIRS)
def test_grades_differ_only_by_the_period(name):
    base, grade = read_pair(name)
    assert differences(base, grade, PAIR_RULES[name], has_note=name.endswith(".func")) == []


# Each bad copy changes one line of the 678 ps file of the pair.
@pytest.mark.parametrize("name, old, new, problem", [
    ("ske_tile.func", "set_clock_uncertainty -setup 20", "set_clock_uncertainty -setup 25", "line 9 differs"),
    ("ske_tile.func", "set clk_period 678", "set clk_period 625", "gives 625 at 678 ps"),
    ("ske_tile.func", "-max [expr {$outside_share * $clk_period}] $spine_inputs", "-max 312.5 $spine_inputs",
     "differs"),
    ("corvus_ske.func", "set samples_delay 305.1", "set samples_delay 330.0", "differs"),
    ("corvus_ske.func", "periods (1,356 ps)", "periods (1,250 ps)", "gives 1,250 at 678 ps"),
    ("corvus_ske.func", "1.475 GHz grade", "slower grade", "does not name 1.475 GHz"),
    ("corvus_ske.shift", "set crossing_bound 678", "set crossing_bound 1000", "gives 1000 at 678 ps"),
    ("corvus_ske.shift", "set_false_path -hold -from [get_ports {rst_n ring_rst_n}]\n", "", "lines at"),
])
def test_changed_line_fails(tmp_path, name, old, new, problem):
    base, grade = read_pair(name)
    assert grade.count(old) == 1
    changed = tmp_path / f"{name}.{GRADE_PERIOD}.sdc"
    changed.write_text(grade.replace(old, new))
    problems = differences(base, changed.read_text(), PAIR_RULES[name], has_note=name.endswith(".func"))
    assert any(problem in line for line in problems), problems
