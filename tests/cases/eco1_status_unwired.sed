s/\.D(eco1_status_bit)/.D(_10872_)/
