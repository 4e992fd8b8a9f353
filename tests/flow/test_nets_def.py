"""flow/scripts/nets_def.py on small DEFs: the wide segments of a net with a
non-default rule get a RECT of the rule's width, pins and attributes are left
out, and a line the script does not expect stops it."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow" / "scripts" / "nets_def.py"

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - trunk
      + LAYER M5 WIDTH 24 SPACING 24
      + LAYER M6 WIDTH 96 SPACING 64 ;
END NONDEFAULTRULES
"""

NETS = """NETS 3 ;
    - wide ( u1 Y ) ( u2 A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED M6 ( 1000 2000 48 ) ( 5000 * 48 )
      NEW M7 ( 5000 2000 ) ( * 9000 )
      NEW M5 ( 1000 1900 ) ( * 2000 )
      NEW M6 ( 1000 2000 ) VIA56 ;
    - plain ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M6 ( 100 200 ) ( 900 * ) ;
    - open ( u5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def run(tmp_path, text):
    source = tmp_path / "in.def"
    target = tmp_path / "out.def"
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), "M5=24", "M6=32", "M7=32"],
                            capture_output=True, text=True)
    return result, target


def test_wide_segments_get_rects(tmp_path):
    result, target = run(tmp_path, HEADER + NETS)
    assert result.returncode == 0, result.stderr
    text = target.read_text()
    assert "NETS 2 ;" in text
    assert "- wide + NONDEFAULTRULE trunk + ROUTED M6 ( 1000 2000 48 ) ( 5000 * 48 )" in text
    assert "NEW M6 ( 1000 2000 ) RECT ( -48 -48 4048 48 )" in text
    # M5 has the default width in the rule and M7 has none, so neither gets a RECT.
    assert text.count("RECT") == 1
    assert "- plain + ROUTED M6 ( 100 200 ) ( 900 * ) ;" in text
    assert "u1" not in text and "USE" not in text and "- open" not in text


def test_unexpected_attribute_stops(tmp_path):
    result, _ = run(tmp_path, HEADER + NETS.replace("+ USE SIGNAL\n      + ROUTED", "+ FOO x\n      + ROUTED"))
    assert result.returncode != 0
    assert "unexpected attribute" in result.stderr


def test_missing_end_stops(tmp_path):
    result, _ = run(tmp_path, HEADER + NETS.replace("END NETS\n", ""))
    assert result.returncode != 0
