#!/usr/bin/env bash
# ============================================================================
# check_docs.sh  Render check of the reStructuredText documents
# ============================================================================
# Usage: check_docs.sh [FILE.rst ...]   (default: every committed .rst)
set -uo pipefail

# Renderer
if python3 -c 'import docutils' 2>/dev/null; then
    render=(python3 -m docutils)
elif command -v docutils > /dev/null; then
    render=(docutils)
else
    echo "check_docs: FAIL, docutils is not installed"
    exit 1
fi

if [ $# -gt 0 ]; then
    files=("$@")
else
    mapfile -t files < <(git ls-files '*.rst')
fi
if [ ${#files[@]} -eq 0 ]; then
    echo "check_docs: FAIL, no documents to check"
    exit 1
fi

# Warnings count as errors. The renderer's own exit status is kept too, so
# that a crash or a missing file fails even where it prints nothing.
failed=0
for file in "${files[@]}"; do
    messages=$("${render[@]}" --report=2 --halt=5 --exit-status=2 "$file" /dev/null 2>&1)
    status=$?
    if [ $status -ne 0 ] || [ -n "$messages" ]; then
        [ -n "$messages" ] && echo "$messages"
        echo "check_docs: FAIL $file"
        failed=$((failed + 1))
    fi
done

if [ $failed -gt 0 ]; then
    echo "check_docs: FAIL, $failed of ${#files[@]} documents"
    exit 1
fi
echo "check_docs: PASS, ${#files[@]} documents render without a warning"
