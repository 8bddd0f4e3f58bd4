# Common parts of the hand-off reports

import hashlib
import os
import textwrap


# Make the progress and error printers of one report, with the list of its errors
def reporter(name):
    errors = []

    def say(text):
        print(f"{name}: {text}", flush=True)

    def error(text):
        errors.append(text)
        say(f"ERROR {text}")

    return say, error, errors


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def wrap(text):
    return textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False)


def paragraph(text):
    return wrap(text) + [""]


def table(rows, header):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text + [""]


# Write the page under a temporary name first, so that a failed run leaves the old page whole
def write_page(path, lines):
    with open(path + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(path + ".new", path)
