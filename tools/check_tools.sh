#!/bin/sh
# Tools that the flow, the checks and sign-off call
status=0
for command in gatesyn laypnr eqcheck poppy signoff openroad; do
    if ! command -v "$command" > /dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status
