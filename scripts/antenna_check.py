"""Antenna check on a routed database with the flow's antenna figures.

Runs in OpenROAD's Python (openroad -python). check_antennas judges the
database's own cell views, which the flow reads from its copy of the kit's
cell LEF: there an antenna cell's pin has diffusion and no gate area. With the
kit's LEF a diode_2 adds 0.4347 um2 to the gate area of its net and hides a
long gate-side wire that it does not protect. The check fails on any net over
the ratio, and on a database whose antenna cells still carry a gate area.

    openroad -python -no_splash scripts/antenna_check.py DATABASE REPORT
"""

import os
import sys

from openroad import Design, Tech


def main():
    if len(sys.argv) != 3:
        print("antenna_check: FAIL: give a database and a report file")
        return 1
    database, report = sys.argv[1:]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    db = tech.getDB()

    antenna_cells = 0
    for lib in db.getLibs():
        for master in lib.getMasters():
            if master.getType() != "CORE_ANTENNACELL":
                continue
            antenna_cells += 1
            for mterm in master.getMTerms():
                if mterm.getSigType() != "SIGNAL" or not mterm.hasDefaultAntennaModel():
                    continue
                gate = mterm.getDefaultAntennaModel().getGateArea()
                if gate:
                    print(f"antenna_check: FAIL: {master.getName()}/{mterm.getName()} has a gate area of "
                          f"{gate[0][0]} um2 in the database")
                    return 1
    if antenna_cells == 0:
        print("antenna_check: FAIL: the database has no antenna cell view")
        return 1

    result = design.evalTclString(f"check_antennas -report_file {report}").strip()
    if not result.isdigit():
        print(f"antenna_check: FAIL: check_antennas returned '{result}'")
        return 1
    if int(result) > 0:
        print(f"antenna_check: FAIL: {result} nets over the antenna ratio, listed in {report}")
        return 1
    print("antenna_check: PASS: no net over the antenna ratio")
    return 0


if __name__ == "__main__":
    # OpenROAD's Python reports SystemExit as an error, so leave directly
    code = main()
    sys.stdout.flush()
    os._exit(code)
