import argparse
import sys


def read_classes(path):
    header = {}
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                words = fields[1:]
                if words and words[0].endswith(":"):
                    continue
                for key, value in zip(words[::2], words[1::2]):
                    header.setdefault(key, value)
                continue
            if len(fields) != 6:
                sys.exit(f"{path}: malformed line: {line.rstrip()}")
            name, slack, failing, endpoints, start, end = fields
            rows[name] = {
                "slack": None if slack == "untimed" else float(slack),
                "failing": int(failing),
                "endpoints": int(endpoints),
                "path": "" if start == "-" else f"``{start}`` to ``{end}``",
            }
    if not rows:
        sys.exit(f"{path}: no path classes")
    return header, rows


def slack_text(value):
    return "untimed" if value is None else f"{value:.1f}"


def rst_table(head, body):
    widths = [max(len(row[column]) for row in [head] + body) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def caption(header):
    return (f"Setup slack at SS of ``{header.get('level', '?')}`` after {header.get('stage', '?')}, "
            f"{header.get('period_ps', '?')} ps clock: worst {header.get('worst_ps', '?')} ps, "
            f"{header.get('failing_endpoints', '?')} failing endpoints of {header.get('endpoints', '?')}, "
            f"{header.get('unclassified_endpoints', '?')} endpoints in no named class.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", help="one result file, or the one before and the one after")
    parser.add_argument("--output", help="RST file to write, else standard output")
    arguments = parser.parse_args()
    if len(arguments.results) > 2:
        parser.error("give one or two result files")

    tables = [read_classes(path) for path in arguments.results]
    header, rows = tables[-1]
    if len(tables) == 1:
        head = ["Class", "Slack (ps)", "Failing", "Worst path"]
        body = [[name, slack_text(row["slack"]), str(row["failing"]), row["path"]] for name, row in rows.items()]
        text = caption(header) + "\n\n" + rst_table(head, body)
    else:
        before_header, before = tables[0]
        head = ["Class", "Before (ps)", "After (ps)", "Change (ps)", "Failing before", "Failing after",
                "Worst path after"]
        body = []
        for name in list(rows) + [name for name in before if name not in rows]:
            old = before.get(name)
            new = rows.get(name)
            old_slack = old["slack"] if old else None
            new_slack = new["slack"] if new else None
            change = "" if old_slack is None or new_slack is None else f"{new_slack - old_slack:+.1f}"
            body.append([
                name,
                slack_text(old_slack) if old else "absent",
                slack_text(new_slack) if new else "absent",
                change,
                str(old["failing"]) if old else "",
                str(new["failing"]) if new else "",
                new["path"] if new else "",
            ])
        text = (caption(before_header) + "\n\n" + caption(header) + "\n\n" + rst_table(head, body))

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")
    else:
        print(text)


if __name__ == "__main__":
    main()
