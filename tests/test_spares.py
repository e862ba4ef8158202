import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "checks" / "spares.py"

LEF = """MACRO INVx2_ASAP7_75t_L
  SIZE 0.216 BY 0.27 ;
END INVx2_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_L
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
"""


def nets_text(spares_per_cluster, used=()):
    nets = []
    for label in ("a", "b"):
        pins = [f"( spare_tie_{label} L )"]
        pins += [f"( spare_{label}_inv_{index} A )" for index in range(spares_per_cluster)
                 if f"spare_{label}_inv_{index}" not in used]
        nets.append(f"- spare_low_{label} {' '.join(pins)} ;")
    for index, name in enumerate(used):
        nets.append(f"- n{index} ( _123_ Y ) ( {name} A ) ;")
    return f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n"


def write_case(folder, logic_x=20.0, spares_per_cluster=2, components_text=None, used=(), nets=None):
    """Two clusters at x = 10 and 30 um on row 0, one logic cell and one tap."""
    units = 1000
    components = []
    for label, x in (("a", 10.0), ("b", 30.0)):
        components.append(f"- spare_tie_{label} TIELOx1_ASAP7_75t_L + FIXED ( {int(x * units)} 0 ) N ;")
        for index in range(spares_per_cluster):
            left = int((x + 0.2 + index * 0.4) * units)
            components.append(f"- spare_{label}_inv_{index} INVx2_ASAP7_75t_L + FIXED ( {left} 0 ) N ;")
    components.append(f"- _123_ NAND2x1_ASAP7_75t_L + PLACED ( {int(logic_x * units)} 0 ) N ;")
    components.append("- TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 90000 0 ) N ;")
    if components_text is None:
        components_text = f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
    (folder / "cells.lef").write_text(LEF)
    (folder / "case.def").write_text("VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                     "DIEAREA ( 0 0 ) ( 100000 10000 ) ;\n" + components_text
                                     + (nets_text(spares_per_cluster, used) if nets is None else nets) + "END DESIGN\n")


def run(folder, limit="15", minimum="4", extra=()):
    command = [sys.executable, str(CHECK), "case", str(folder / "case.def"), limit, minimum,
               "--lef", str(folder / "cells.lef"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_passes_near_cluster(tmp_path):
    write_case(tmp_path, logic_x=20.0)
    result = run(tmp_path, extra=("--list", str(tmp_path / "spares.csv")))
    assert result.returncode == 0, result.stdout
    assert "PASS spares case: 4 free spares of 4 (at least 4)" in result.stdout
    rows = (tmp_path / "spares.csv").read_text().splitlines()
    assert rows[1] == "name,master,x_um,y_um,orient,used"
    assert all(row.endswith(",no") for row in rows[2:])
    assert "case: 0 used, 4 free" in result.stdout
    assert len(rows) == 2 + 4
    assert not any("tie" in row for row in rows)


def test_fails_far_cell(tmp_path):
    write_case(tmp_path, logic_x=60.0)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL spares case: _123_ lies" in result.stdout


def test_fails_too_few(tmp_path):
    write_case(tmp_path, spares_per_cluster=1)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "2 free spare cells (0 of 2 used), fewer than 4" in result.stdout


def test_fails_without_spares(tmp_path):
    write_case(tmp_path, spares_per_cluster=0)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no spare cells" in result.stdout


def test_fails_on_unparsed_component(tmp_path):
    write_case(tmp_path, components_text="COMPONENTS 1 ;\n- broken\nEND COMPONENTS\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL spares" in result.stdout


def test_fails_on_unknown_master(tmp_path):
    write_case(tmp_path, components_text="COMPONENTS 1 ;\n- u1 MYSTERY + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no LEF size of MYSTERY" in result.stdout


def test_counts_used_spare(tmp_path):
    write_case(tmp_path, used=("spare_b_inv_0",))
    result = run(tmp_path, minimum="3", extra=("--list", str(tmp_path / "spares.csv")))
    assert result.returncode == 0, result.stdout
    assert "PASS spares case: 3 free spares of 4 (at least 3)" in result.stdout
    assert "case: 1 used, 3 free" in result.stdout
    assert "INVx2_ASAP7_75t_L used 1 free 3" in result.stdout
    assert "spare_b_inv_0,INVx2_ASAP7_75t_L,30.200,0.000,N,yes" in (tmp_path / "spares.csv").read_text()


def test_fails_without_nets(tmp_path):
    write_case(tmp_path, nets="")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL spares: " in result.stdout and "no NETS section" in result.stdout


def test_fails_when_used_spares_leave_too_few_free(tmp_path):
    write_case(tmp_path, used=("spare_a_inv_0", "spare_b_inv_1"))
    result = run(tmp_path, minimum="3")
    assert result.returncode == 1
    assert "FAIL spares case: 2 free spare cells (2 of 4 used), fewer than 3" in result.stdout


def test_distance_counts_free_spares_only(tmp_path):
    write_case(tmp_path, logic_x=12.0)
    assert run(tmp_path, minimum="2").returncode == 0
    write_case(tmp_path, logic_x=12.0, used=("spare_a_inv_0", "spare_a_inv_1"))
    result = run(tmp_path, minimum="2")
    assert result.returncode == 1
    assert "FAIL spares case: spare_a_inv_0 lies 19.89 um from the nearest cluster with a free spare, over 15.0 um" in result.stdout


def test_fails_without_free_spares(tmp_path):
    write_case(tmp_path, used=("spare_a_inv_0", "spare_a_inv_1", "spare_b_inv_0", "spare_b_inv_1"))
    result = run(tmp_path, minimum="0")
    assert result.returncode == 1
    assert "no cluster has a free spare" in result.stdout
