"""The cluster's RTL file list, from the project or from a patched copy."""
import json
import os
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class PatchError(Exception):
    pass


def rtl_files(out, patch):
    """The cluster's RTL files, from a patched copy in the build folder when a patch is given."""
    with open(os.path.join(ROOT, "designs", "cluster.json")) as handle:
        files = json.load(handle)["files"]
    if not patch:
        return [os.path.join(ROOT, name) for name in files]
    copy = os.path.join(out, "source")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    applied = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", copy, "-i",
                              os.path.abspath(patch)], capture_output=True, text=True)
    if applied.returncode:
        raise PatchError(f"patch {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    return [os.path.join(copy, name) for name in files]
