#!/usr/bin/env python3
"""Check that every planted-fault patch still applies to the present sources.

The planted-fault targets copy one RTL file, apply a patch from tests/cases and expect a check to stop a
scenario. A patch that no longer applies makes its target fail with a patch error instead of showing the
check, so this script tries each patch with patch --dry-run --forward against the checkout and fails when
one of them does not apply whole, applies only in reverse, when the folder holds no patch, or when the
patch tool cannot run.
"""

import argparse
import glob
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--root', default='.', help='checkout that the patches apply to')
    parser.add_argument('--patches', default='tests/cases', help='folder of the *.patch files')
    args = parser.parse_args()

    patches = sorted(glob.glob(os.path.join(args.patches, '*.patch')))
    if not patches:
        print('patch_check: FAIL, no *.patch file in %s' % args.patches)
        return 1
    failed = 0
    for path in patches:
        command = ['patch', '--dry-run', '--batch', '--forward', '-p1', '-d', args.root,
                   '-i', os.path.abspath(path)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            print('patch_check: FAIL, patch could not run on %s: %s' % (path, error))
            return 1
        if result.returncode == 0:
            print('patch_check:   ok   %s' % path)
        else:
            failed += 1
            print('patch_check:   FAIL %s does not apply:' % path)
            for line in (result.stdout + result.stderr).strip().splitlines()[:6]:
                print('patch_check:        %s' % line)
    if failed:
        print('patch_check: FAIL, %d of %d patches do not apply' % (failed, len(patches)))
        return 1
    print('patch_check: PASS, %d patches apply' % len(patches))
    return 0


if __name__ == '__main__':
    sys.exit(main())
