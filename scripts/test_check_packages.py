import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True

SCRIPT = Path(__file__).with_name("check_packages.py")
sys.path.insert(0, str(SCRIPT.parent))
import check_packages  # noqa: E402


def run(tmp_path, text):
    requirements = tmp_path / "requirements.txt"
    requirements.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(requirements)], capture_output=True, text=True)


def test_names_drop_versions_extras_and_comments():
    assert check_packages.names("numpy>=1.2\n# note\n\nfoo[bar]==1 # pinned\n") == ["numpy", "foo"]


def test_project_requirements_pass():
    result = subprocess.run([sys.executable, str(SCRIPT), str(SCRIPT.parent.parent / "requirements.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout


def test_missing_package_fails(tmp_path):
    result = run(tmp_path, "numpy\nno-such-package-of-this-project\n")
    assert result.returncode == 1
    assert "missing no-such-package-of-this-project" in result.stderr
    assert "pip install -r" in result.stderr


def test_empty_file_fails(tmp_path):
    result = run(tmp_path, "# nothing\n")
    assert result.returncode == 1
