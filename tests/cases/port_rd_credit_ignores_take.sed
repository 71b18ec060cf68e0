s/credit <= take ? credit_if_take : credit_if_keep;/credit <= credit_if_keep;/
