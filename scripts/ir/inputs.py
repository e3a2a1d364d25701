# Drop check inputs from the sign-off files

import hashlib
import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except FileNotFoundError:
        fail(f"{path} is missing")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")


# Bump points of each rail, from the configuration or the files it includes
def bumps(config_path, project_dir):
    config = load_toml(config_path)
    sources = config.get("power", {}).get("sources")
    where = config_path
    if sources is None:
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            path = Path(project_dir) / name
            sources = load_toml(path).get("power", {}).get("sources")
            if sources is not None:
                where = path
                break
    if sources is None:
        fail(f"{config_path} has no [power] sources")
    if not isinstance(sources, dict):
        fail(f"{where}: power.sources is not a table of rails")
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"{where} has no power.sources.{net}")
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                fail(f"{where}: power.sources.{net} entry {point!r} is not [layer, x, y]")
            print(f"{net} {point[0]} {float(point[1])} {float(point[2])}")


# A level's sign-off report, refused unless it was made on this layout
def signed_report(report_path, odb_path):
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        fail(f"{report_path} is missing")
    except json.JSONDecodeError as error:
        fail(f"{report_path} does not parse: {error}")
    digests = [value for name, value in report.get("inputs", {}).items() if name.endswith("6_final.odb")]
    if len(digests) != 1:
        fail(f"{report_path} names no single 6_final.odb among its inputs")
    digest = hashlib.sha256()
    try:
        with open(odb_path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
    except FileNotFoundError:
        fail(f"{odb_path} is missing")
    if digest.hexdigest() != digests[0]:
        fail(f"{report_path} was signed off on another layout than {odb_path}")
    return report


# Own drop of each rail from a level's sign-off report
def own_drop(report_path, odb_path):
    report = signed_report(report_path, odb_path)
    checks = report.get("checks", {})
    items = checks.get("ir", {}).get("items", []) if isinstance(checks, dict) else []
    found = {}
    for item in items:
        name = item.get("name", "")
        text = item.get("text", "")
        if name in ("drop/VDD", "drop/VSS"):
            words = text.split()
            if len(words) < 2 or words[1] != "%":
                fail(f"{report_path}: {name} reads '{text}', not a percentage")
            try:
                found[name[5:]] = float(words[0])
            except ValueError:
                fail(f"{report_path}: {name} reads '{text}', not a percentage")
    for net in ("VDD", "VSS"):
        if net not in found:
            fail(f"{report_path} has no ir item drop/{net}")
        print(f"{net} {found[net]}")


# Total power of a level from its sign-off report
def power(report_path, odb_path):
    report = signed_report(report_path, odb_path)
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or value <= 0:
        fail(f"{report_path} has no power_mw figure")
    print(f"total_mw {value}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "bumps":
        bumps(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "own_drop":
        own_drop(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "power":
        power(sys.argv[2], sys.argv[3])
    else:
        fail("usage: inputs.py bumps CONFIG PROJECT_DIR | own_drop REPORT ODB | power REPORT ODB")
