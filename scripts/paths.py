"""Paths of inputs as the generated reports name them, from the project's root."""

import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def project_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)

    # build/ may be a link to another disk, and a path may come resolved through it
    real = os.path.realpath(path)
    for entry in sorted(os.listdir(ROOT)):
        folder = os.path.join(ROOT, entry)
        if not os.path.islink(folder) or not os.path.isdir(folder):
            continue
        target = os.path.realpath(folder)
        if real.startswith(target + os.sep):
            return os.path.join(entry, os.path.relpath(real, target))
    root = os.path.realpath(ROOT)
    if real.startswith(root + os.sep):
        return os.path.relpath(real, root)

    # A file outside the project is named by its file name alone, because its folder exists on
    # one machine only.
    return os.path.basename(absolute)
