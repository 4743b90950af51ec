import argparse
import string


def main():
    parser = argparse.ArgumentParser(
        description="Write a job from a template: comment lines go, each $name is filled in")
    parser.add_argument("template")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    arguments = parser.parse_args()

    values = dict(item.split("=", 1) for item in arguments.set)
    values["liberty"] = ", ".join(f"'{path}'" for path in arguments.liberty)

    with open(arguments.template) as source:
        lines = [line for line in source if line.strip() and not line.lstrip().startswith("#")]
    job = string.Template("".join(lines)).substitute(values)
    with open(arguments.output, "w") as target:
        target.write(job)


if __name__ == "__main__":
    main()
