#!/usr/bin/env python3
# ============================================================================
# report_file.py
# Header and writer of the hand-off report files
# ============================================================================

import os


class ReportFile:
    """Lines of one report, written only when the script passes."""

    def __init__(self, path, title, database, run):
        self.path = path
        if path and os.path.exists(path):
            os.remove(path)
        self.lines = [title, "", f"database      {database}", f"sign-off run  {run}", ""]

    def add(self, line=""):
        self.lines.append(line)

    def write(self):
        if not self.path:
            return
        folder = os.path.dirname(self.path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(self.path, "w") as stream:
            stream.write("\n".join(self.lines).rstrip() + "\n")
