# ---------------------------------------------------------------------------
# check_report.py  Report lines and exit status of the own checks
# ---------------------------------------------------------------------------
import os
import sys

lines = []
failures = []


def say(message):
    lines.append(message)
    print(message, flush=True)


def fail(message):
    failures.append(message)
    say("FAIL  " + message)


def note(message):
    say("      " + message)


def finish():
    say(f"{len(failures)} failures" if failures else "PASS")
    return 1 if failures else 0


def run(main, default_report):
    """Run a check, write its report and exit; a check that cannot run fails."""
    report = default_report
    if "--report" in sys.argv[1:-1]:
        report = sys.argv[sys.argv.index("--report") + 1]
    try:
        status = main()
    except SystemExit as exit_request:
        status = exit_request.code
    except Exception as error:
        say(f"FAIL  the check could not run: {error!r}")
        status = 1
    os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(status)
